// ============================================================================
// search.h : census Hamming search with rank tie-break
// ============================================================================
#pragma once

#include <vector>

#include "plane.h"

namespace risnjak {

constexpr int kRangeX = 12;
constexpr int kRangeY = 4;
constexpr int kCandidates = (2 * kRangeX + 1) * (2 * kRangeY + 1);

// Margin of a reference pixel with a single valid candidate
constexpr int kLoneMargin = 16;

struct Match {
    int8_t dx = 0;
    int8_t dy = 0;
    uint8_t cost = 0;
    uint8_t margin = 0;
};

struct Candidate {
    int dx = 0;
    int dy = 0;
    int rank = 0;
    bool valid = false;
    uint16_t descriptor = 0;
    int cost = 0;
};

// Position of (dx, dy) in the order (|dx|+|dy|, |dy|, dy, dx), 0..224.
int search_rank(int dx, int dy);

// Candidate (dx, dy) of a given rank.
void rank_offset(int rank, int& dx, int& dy);

// One reference pixel. detail, when given, receives all 225 candidates in rank order.
Match search_pixel(const Descriptors& reference, const Descriptors& candidates, int x, int y,
                   std::vector<Candidate>* detail = nullptr);

// Whole frame. Forward: reference = previous census, candidates = current census.
// Backward: the other way round.
Plane<Match> search(const Descriptors& reference, const Descriptors& candidates);

}  // namespace risnjak
