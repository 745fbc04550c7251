// ============================================================================
// checker.h : consistency check, hole fill and vector words
// ============================================================================
#pragma once

#include "plane.h"
#include "search.h"

namespace risnjak {

enum VectorState { kInvalid = 0, kChecked = 1, kFilled = 2 };

// Output word: dx [4:0], dy [8:5], state [10:9], margin [15:11]. Invalid is 0x0000.
uint16_t vector_word(int dx, int dy, int state, int margin);

struct VectorFields {
    int dx;
    int dy;
    int state;
    int margin;
};
VectorFields decode_word(uint16_t word);

// Forward pair checked when |dx + bx| + |dy + by| <= threshold, b taken at the
// forward endpoint. Rows from first_pad_row on are never checked.
Plane<uint8_t> check(const Plane<Match>& forward, const Plane<Match>& backward, int threshold,
                     int first_pad_row = kNoPad);

// Raster hole fill from the checked map only. fill_min 0 disables filling,
// and 9 to 15 never reach the count, so they fill nothing too.
// Rows from first_pad_row on are all 0.
VectorWords fill(const Plane<Match>& forward, const Plane<uint8_t>& checked, int fill_min,
                 int first_pad_row = kNoPad);

}  // namespace risnjak
