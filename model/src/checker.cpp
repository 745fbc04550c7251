// ============================================================================
// checker.cpp : consistency check, hole fill and vector words
// ============================================================================
#include "checker.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace risnjak {

uint16_t vector_word(int dx, int dy, int state, int margin)
{
    if (state == kInvalid)
        return 0;
    return static_cast<uint16_t>((dx & 0x1f) | (dy & 0xf) << 5 | (state & 0x3) << 9 |
                                 (margin & 0x1f) << 11);
}

VectorFields decode_word(uint16_t word)
{
    VectorFields fields;
    fields.dx = (word & 0x1f) >= 16 ? (word & 0x1f) - 32 : (word & 0x1f);
    fields.dy = (word >> 5 & 0xf) >= 8 ? (word >> 5 & 0xf) - 16 : (word >> 5 & 0xf);
    fields.state = word >> 9 & 0x3;
    fields.margin = word >> 11 & 0x1f;
    return fields;
}

Plane<uint8_t> check(const Plane<Match>& forward, const Plane<Match>& backward, int threshold,
                     int first_pad_row)
{
    if (forward.width != backward.width || forward.height != backward.height)
        throw std::invalid_argument("check: forward and backward sizes differ");

    Plane<uint8_t> checked(forward.width, forward.height);
    const int rows = std::min(forward.height, first_pad_row);
    int outside = 0;

#pragma omp parallel for schedule(static) reduction(+ : outside)
    for (int y = 0; y < rows; ++y) {
        for (int x = 0; x < forward.width; ++x) {
            const Match& f = forward.at(x, y);
            const int ex = x + f.dx;
            const int ey = y + f.dy;

            if (!backward.inside(ex, ey)) {
                ++outside;
                continue;
            }

            const Match& b = backward.at(ex, ey);
            const int distance = std::abs(f.dx + b.dx) + std::abs(f.dy + b.dy);
            checked.at(x, y) = distance <= threshold;
        }
    }

    // The search never yields an endpoint outside the image, so such a vector
    // comes from a broken caller. Exceptions cannot leave the parallel loop.
    if (outside)
        throw std::invalid_argument("check: forward endpoint outside the image");
    return checked;
}

VectorWords fill(const Plane<Match>& forward, const Plane<uint8_t>& checked, int fill_min,
                 int first_pad_row)
{
    if (forward.width != checked.width || forward.height != checked.height)
        throw std::invalid_argument("fill: forward and checked sizes differ");

    // W, E, N, S, NW, NE, SW, SE
    static const int neighbour_x[8] = {-1, 1, 0, 0, -1, 1, -1, 1};
    static const int neighbour_y[8] = {0, 0, -1, 1, -1, -1, 1, 1};

    VectorWords words(forward.width, forward.height);
    const int rows = std::min(forward.height, first_pad_row);
    auto is_checked = [&](int x, int y) {
        return checked.inside(x, y) && y < first_pad_row && checked.at(x, y) != 0;
    };

#pragma omp parallel for schedule(static)
    for (int y = 0; y < rows; ++y) {
        for (int x = 0; x < forward.width; ++x) {
            if (is_checked(x, y)) {
                const Match& f = forward.at(x, y);
                words.at(x, y) = vector_word(f.dx, f.dy, kChecked, f.margin);
                continue;
            }
            if (fill_min == 0)
                continue;

            int count = 0;
            int first = -1;
            for (int n = 0; n < 8; ++n) {
                if (is_checked(x + neighbour_x[n], y + neighbour_y[n])) {
                    ++count;
                    if (first < 0)
                        first = n;
                }
            }
            if (count >= fill_min) {
                const Match& f = forward.at(x + neighbour_x[first], y + neighbour_y[first]);
                words.at(x, y) = vector_word(f.dx, f.dy, kFilled, f.margin);
            }
        }
    }
    return words;
}

}  // namespace risnjak
