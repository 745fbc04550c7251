// ============================================================================
// score.cpp : truth and margin scores of vector words
// ============================================================================
#include "score.h"

#include <cstdlib>
#include <stdexcept>

#include "checker.h"
#include "search.h"

namespace risnjak {

TruthScore score_truth(const VectorWords& words, const VectorWords& truth)
{
    if (words.width != truth.width || words.height != truth.height)
        throw std::invalid_argument("score_truth: word and truth sizes differ");

    TruthScore s;
    for (std::size_t i = 0; i < words.data.size(); ++i) {
        const VectorFields out = decode_word(words.data[i]);
        const VectorFields want = decode_word(truth.data[i]);
        if (want.state == kInvalid)
            continue;
        const bool same = out.state != kInvalid && out.dx == want.dx && out.dy == want.dy;

        if (std::abs(want.dx) > kRangeX || std::abs(want.dy) > kRangeY) {
            ++s.beyond_pixels;
            if (same)
                ++s.beyond_matched;
            continue;
        }

        ++s.truth_pixels;
        if (same)
            ++s.matched;
        if (out.state == kChecked) {
            ++s.checked;
            if (std::abs(out.dx - want.dx) > 1 || std::abs(out.dy - want.dy) > 1)
                ++s.checked_wrong;
        }
    }
    return s;
}

MarginMean checked_margin(const VectorWords& words)
{
    MarginMean result;
    long sum = 0;
    for (uint16_t word : words.data) {
        const VectorFields fields = decode_word(word);
        if (fields.state != kChecked)
            continue;
        ++result.words;
        sum += fields.margin;
    }
    if (result.words > 0)
        result.mean = static_cast<double>(sum) / static_cast<double>(result.words);
    return result;
}

}  // namespace risnjak
