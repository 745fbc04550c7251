// ============================================================================
// census.cpp : census descriptors and pad rows
// ============================================================================
#include "census.h"

#include <algorithm>

namespace risnjak {

uint16_t census_pixel(const Luma& luma, int x, int y)
{
    const uint16_t centre = luma.at(x, y);
    uint16_t descriptor = 0;

    for (int i = 0; i < 4; ++i) {
        for (int j = 0; j < 4; ++j) {
            const int nx = x + kCensusOffset[j];
            const int ny = y + kCensusOffset[i];
            if (luma.inside(nx, ny) && luma.at(nx, ny) > centre)
                descriptor |= static_cast<uint16_t>(1u << (4 * i + j));
        }
    }
    return descriptor;
}

Descriptors census(const Luma& luma)
{
    Descriptors out(luma.width, luma.height);

#pragma omp parallel for schedule(static)
    for (int y = 0; y < luma.height; ++y)
        for (int x = 0; x < luma.width; ++x)
            out.at(x, y) = census_pixel(luma, x, y);
    return out;
}

void pad_rows(Luma& luma, int first_pad_row)
{
    for (int y = std::max(first_pad_row, 0); y < luma.height; ++y)
        std::fill(luma.row(y), luma.row(y) + luma.width, uint16_t(0));
}

}  // namespace risnjak
