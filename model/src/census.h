// ============================================================================
// census.h : 16-bit census over the sparse 7x7 window
// ============================================================================
#pragma once

#include "plane.h"

namespace risnjak {

// Bit 4*i + j compares the pixel at (dx, dy) = (offset[j], offset[i]).
constexpr int kCensusOffset[4] = {-3, -1, 1, 3};

uint16_t census_pixel(const Luma& luma, int x, int y);
Descriptors census(const Luma& luma);

// Rows from first_pad_row on become pad rows (luma 0).
void pad_rows(Luma& luma, int first_pad_row);

}  // namespace risnjak
