// ============================================================================
// flow.h : one frame pair from luma to vector words
// ============================================================================
#pragma once

#include "census.h"
#include "checker.h"
#include "datagram.h"
#include "search.h"

namespace risnjak {

struct FlowOptions {
    int threshold = 1;          // 0..15
    int fill_min = 2;           // 0..15; 0 and 9..15 fill nothing
    int first_pad_row = kNoPad; // pad rows of the current frame
};

struct FlowStats {
    long pixels = 0;
    long invalid = 0;
    long checked = 0;
    long filled = 0;
};

struct PairResult {
    Descriptors previous_census;
    Descriptors current_census;
    Plane<Match> forward;
    Plane<Match> backward;
    Plane<uint8_t> checked;
    VectorWords words;
    FlowStats stats;
};

FlowStats count_states(const VectorWords& words);

// The current frame's rows from first_pad_row on are zeroed here. Pad rows of
// the previous frame must already be zero in previous.
PairResult run_pair(const Luma& previous, const Luma& current, const FlowOptions& options);

}  // namespace risnjak
