// ============================================================================
// score.h : truth and margin scores of vector words
// ============================================================================
#pragma once

#include "plane.h"

namespace risnjak {

// A truth word holds the rounded true motion as a checked word, or 0 where
// the generator gives none. Motion beyond the search range is counted apart.
struct TruthScore {
    long truth_pixels = 0;
    long matched = 0;
    long checked = 0;
    long checked_wrong = 0;
    long beyond_pixels = 0;
    long beyond_matched = 0;
};

TruthScore score_truth(const VectorWords& words, const VectorWords& truth);

struct MarginMean {
    long words = 0;
    double mean = 0;
};

MarginMean checked_margin(const VectorWords& words);

}  // namespace risnjak
