// ============================================================================
// test_census.cpp : census bits, borders and pad lines
// ============================================================================
#include "census.h"
#include "flow.h"
#include "test_runner.h"

using namespace risnjak;

// ----------------------------------------------------------------------------
// Bit order
// ----------------------------------------------------------------------------
// One brighter pixel at offset (O[j], O[i]) around the centre of a 7x7 image
// sets bit 4i + j and nothing else.
TEST(census_single_bit_positions)
{
    const int offset[4] = {-3, -1, 1, 3};
    for (int i = 0; i < 4; ++i) {
        for (int j = 0; j < 4; ++j) {
            Luma luma(7, 7, 100);
            luma.at(3 + offset[j], 3 + offset[i]) = 101;
            CHECK_EQ(census_pixel(luma, 3, 3), 1u << (4 * i + j));
        }
    }
}

// Centre 100 at (3,3), rest 0 except:
//   (0,0) 101  dy -3 dx -3  bit 0
//   (6,0) 101  dy -3 dx +3  bit 3
//   (4,2) 101  dy -1 dx +1  bit 6
//   (0,6) 101  dy +3 dx -3  bit 12
//   (2,4) 100  equal        bit 9 stays 0
//   (6,4)  99  smaller      bit 11 stays 0
// descriptor = 0x0001 | 0x0008 | 0x0040 | 0x1000 = 0x1049
TEST(census_mixed_window)
{
    Luma luma(7, 7, 0);
    luma.at(3, 3) = 100;
    luma.at(0, 0) = 101;
    luma.at(6, 0) = 101;
    luma.at(4, 2) = 101;
    luma.at(0, 6) = 101;
    luma.at(2, 4) = 100;
    luma.at(6, 4) = 99;
    CHECK_EQ(census_pixel(luma, 3, 3), 0x1049u);
}

// Positions off the sparse grid (dx or dy of 0, 2) never count.
TEST(census_ignores_off_grid)
{
    Luma luma(7, 7, 0);
    luma.at(3, 3) = 100;
    for (int y = 0; y < 7; ++y)
        for (int x = 0; x < 7; ++x)
            if (x == 3 || y == 3 || x == 1 || x == 5 || y == 1 || y == 5)
                if (!(x == 3 && y == 3))
                    luma.at(x, y) = 4095;
    CHECK_EQ(census_pixel(luma, 3, 3), 0u);
}

// ----------------------------------------------------------------------------
// Strict comparison
// ----------------------------------------------------------------------------
TEST(census_equal_values_give_zero)
{
    Luma flat(9, 9, 2048);
    const Descriptors out = census(flat);
    for (uint16_t value : out.data)
        CHECK_EQ(value, 0u);

    // one LSB brighter neighbour does count
    flat.at(7, 7) = 2049;
    CHECK_EQ(census_pixel(flat, 4, 4), 0x8000u);
}

// ----------------------------------------------------------------------------
// Border bits
// ----------------------------------------------------------------------------
// 8x8 image of 200 with the pixel under test at 100.
//   (0,0): inside only dx +1 +3, dy +1 +3 -> bits 10 11 14 15 = 0xCC00
//   (7,7): inside only dx -3 -1, dy -3 -1 -> bits 0 1 4 5     = 0x0033
//   (1,0): dx -1 +1 +3, dy +1 +3          -> bits 9 10 11 13 14 15 = 0xEE00
//   (7,3): dx -3 -1, dy -3 -1 +1 +3       -> bits 0 1 4 5 8 9 12 13 = 0x3333
//   (3,7): dx all, dy -3 -1               -> bits 0..7 = 0x00FF
TEST(census_border_bits_zero)
{
    struct Case { int x, y; unsigned expected; };
    const Case cases[] = {
        {0, 0, 0xCC00}, {7, 7, 0x0033}, {1, 0, 0xEE00}, {7, 3, 0x3333}, {3, 7, 0x00FF},
    };
    for (const Case& c : cases) {
        Luma luma(8, 8, 200);
        luma.at(c.x, c.y) = 100;
        CHECK_EQ(census_pixel(luma, c.x, c.y), c.expected);
        CHECK_EQ(census(luma).at(c.x, c.y), c.expected);
    }
}

// ----------------------------------------------------------------------------
// Pad lines
// ----------------------------------------------------------------------------
// 16x12 current frame of 50 with pad rows from 8 on.
//   (5,8) pad, L 0: rows 5 and 7 hold 50 > 0, rows 9 and 11 are pad -> 0x00FF
//   (5,9) pad, L 0: row 6 holds 50 (bits 0..3), rows 8 and 10 pad  -> 0x000F
//   (5,6) L 50: rows 3, 5, 7 equal, row 9 pad (0 < 50)             -> 0x0000
TEST(census_pad_lines_are_zero_luma)
{
    Luma luma(16, 12, 50);
    pad_rows(luma, 8);
    for (int y = 0; y < 12; ++y)
        for (int x = 0; x < 16; ++x)
            CHECK_EQ(luma.at(x, y), y >= 8 ? 0u : 50u);

    Luma previous(16, 12, 50);
    FlowOptions options;
    options.first_pad_row = 8;
    const PairResult result = run_pair(previous, Luma(16, 12, 50), options);
    CHECK_EQ(result.current_census.at(5, 8), 0x00FFu);
    CHECK_EQ(result.current_census.at(5, 6), 0x0000u);
    CHECK_EQ(result.current_census.at(5, 9), 0x000Fu);
}
