// ============================================================================
// test_checker.cpp : consistency rule, hole fill and vector words
// ============================================================================
#include "checker.h"
#include "flow.h"
#include "test_runner.h"

using namespace risnjak;

namespace {

Match vector_at(int dx, int dy)
{
    Match m;
    m.dx = static_cast<int8_t>(dx);
    m.dy = static_cast<int8_t>(dy);
    return m;
}

// word = dx[4:0] | dy[3:0] << 5 | state << 9, written out by hand per case
constexpr uint16_t kChecked00 = 0x0200;

}  // namespace

// ----------------------------------------------------------------------------
// Consistency rule
// ----------------------------------------------------------------------------
// 30x10 fields, zero vectors except:
//   A (0,0)  f (12,4)  -> e (12,4), b (3,-4)  |15|+|0|   = 15
//   B (0,9)  f (12,-4) -> e (12,5), b (4,4)   |16|+|0|   = 16
//   C (20,5) f (-1,0)  -> e (19,5), b (2,0)   |1|+|0|    = 1
//   D (25,2) f (2,1)   -> e (27,3), b (-2,-1) 0          = 0
//   E (5,5)  f (0,0)   -> e (5,5),  b (1,1)   |1|+|1|    = 2
// Pixels whose own place holds a non-zero b and f (0,0):
//   (12,4) 7, (12,5) 8, (19,5) 2, (27,3) 3. Every other pixel 0.
TEST(check_threshold_rule)
{
    const int width = 30, height = 10;
    Plane<Match> forward(width, height);
    Plane<Match> backward(width, height);
    forward.at(0, 0) = vector_at(12, 4);
    forward.at(0, 9) = vector_at(12, -4);
    forward.at(20, 5) = vector_at(-1, 0);
    forward.at(25, 2) = vector_at(2, 1);
    backward.at(12, 4) = vector_at(3, -4);
    backward.at(12, 5) = vector_at(4, 4);
    backward.at(19, 5) = vector_at(2, 0);
    backward.at(27, 3) = vector_at(-2, -1);
    backward.at(5, 5) = vector_at(1, 1);

    struct Expect { int x, y, distance; };
    const Expect special[] = {
        {0, 0, 15}, {0, 9, 16}, {20, 5, 1}, {25, 2, 0}, {5, 5, 2},
        {12, 4, 7}, {12, 5, 8}, {19, 5, 2}, {27, 3, 3},
    };
    for (int threshold : {0, 1, 15}) {
        const Plane<uint8_t> checked = check(forward, backward, threshold);
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                int distance = 0;
                for (const Expect& e : special)
                    if (e.x == x && e.y == y)
                        distance = e.distance;
                CHECK_EQ(checked.at(x, y) != 0, distance <= threshold);
            }
    }

    // pad rows from 8 on are never checked
    const Plane<uint8_t> padded = check(forward, backward, 15, 8);
    for (int x = 0; x < width; ++x) {
        CHECK_EQ(padded.at(x, 7), 1);
        CHECK_EQ(padded.at(x, 8), 0);
        CHECK_EQ(padded.at(x, 9), 0);
    }
}

// ----------------------------------------------------------------------------
// Hole fill
// ----------------------------------------------------------------------------
// Centre (4,3) of a 9x7 field is unchecked. Its neighbours carry the vectors
//   W (1,1) E (2,1) N (3,1) S (4,1) NW (5,1) NE (6,1) SW (7,1) SE (8,1)
// and filled words are dx | 1 << 5 | 2 << 9 = 0x0420 + dx.
TEST(fill_priority_order)
{
    const int nx[8] = {-1, 1, 0, 0, -1, 1, -1, 1};
    const int ny[8] = {0, 0, -1, 1, -1, -1, 1, 1};
    const uint16_t word[8] = {0x0421, 0x0422, 0x0423, 0x0424, 0x0425, 0x0426, 0x0427, 0x0428};

    Plane<Match> forward(9, 7);
    for (int n = 0; n < 8; ++n)
        forward.at(4 + nx[n], 3 + ny[n]) = vector_at(n + 1, 1);
    forward.at(4, 3) = vector_at(9, 1);

    // neighbours 0..first-1 unchecked, first..7 checked: the first wins
    for (int first = 0; first < 8; ++first) {
        Plane<uint8_t> checked(9, 7, 0);
        for (int n = first; n < 8; ++n)
            checked.at(4 + nx[n], 3 + ny[n]) = 1;
        const VectorWords words = fill(forward, checked, 1);
        CHECK_EQ(words.at(4, 3), word[first]);
    }

    // only one checked neighbour at a time
    for (int only = 0; only < 8; ++only) {
        Plane<uint8_t> checked(9, 7, 0);
        checked.at(4 + nx[only], 3 + ny[only]) = 1;
        CHECK_EQ(fill(forward, checked, 1).at(4, 3), word[only]);
    }

    // a checked centre keeps its own vector: 9 | 1 << 5 | 1 << 9 = 0x0229
    Plane<uint8_t> checked(9, 7, 1);
    CHECK_EQ(fill(forward, checked, 2).at(4, 3), 0x0229u);
}

// Centre with n checked neighbours (SE, SW, ... NW first removed).
//   fill_min 0: never fills        fill_min 1: one neighbour enough
//   fill_min 2: 2 fill, 1 not      fill_min 8: 8 fill, 7 not
TEST(fill_minimum_count)
{
    const int nx[8] = {-1, 1, 0, 0, -1, 1, -1, 1};
    const int ny[8] = {0, 0, -1, 1, -1, -1, 1, 1};
    Plane<Match> forward(9, 7);
    for (int n = 0; n < 8; ++n)
        forward.at(4 + nx[n], 3 + ny[n]) = vector_at(n + 1, 1);

    auto centre = [&](int count, int fill_min) {
        Plane<uint8_t> checked(9, 7, 0);
        for (int n = 0; n < count; ++n)
            checked.at(4 + nx[n], 3 + ny[n]) = 1;
        return fill(forward, checked, fill_min).at(4, 3);
    };

    CHECK_EQ(centre(8, 0), 0x0000u);
    CHECK_EQ(centre(0, 1), 0x0000u);
    CHECK_EQ(centre(1, 1), 0x0421u);
    CHECK_EQ(centre(1, 2), 0x0000u);
    CHECK_EQ(centre(2, 2), 0x0421u);
    CHECK_EQ(centre(7, 8), 0x0000u);
    CHECK_EQ(centre(8, 8), 0x0421u);
    // FILL_MIN 9 asks for more neighbours than exist
    CHECK_EQ(centre(8, 9), 0x0000u);
}

// Row 1 of a 6x3 field: only (0,1) checked, vector (2,0). With fill_min 1
// (1,1) is filled from W; (2,1) has only the filled (1,1) beside it and
// must stay invalid. Rows 0 and 2 see (0,1) as S or N at x 0 and 1.
//   filled (2,0): 2 | 0 | 2 << 9 = 0x0402
TEST(fill_no_cascading)
{
    Plane<Match> forward(6, 3);
    forward.at(0, 1) = vector_at(2, 0);
    Plane<uint8_t> checked(6, 3, 0);
    checked.at(0, 1) = 1;
    const VectorWords words = fill(forward, checked, 1);
    CHECK_EQ(words.at(0, 1), 0x0202u);
    CHECK_EQ(words.at(1, 1), 0x0402u);
    CHECK_EQ(words.at(2, 1), 0x0000u);
    CHECK_EQ(words.at(0, 0), 0x0402u);
    CHECK_EQ(words.at(1, 0), 0x0402u);
    CHECK_EQ(words.at(2, 0), 0x0000u);
    CHECK_EQ(words.at(0, 2), 0x0402u);
    CHECK_EQ(words.at(5, 2), 0x0000u);
}

// Corners and edges count only neighbours inside the image.
//   (0,0) sees E, S, SE; (7,5) sees W, N, NW; a left-edge pixel does not
//   see the last pixel of the row above (no wrap).
TEST(fill_image_borders)
{
    const int width = 8, height = 6;
    Plane<Match> forward(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            forward.at(x, y) = vector_at(x - 4, y - 3);

    // all checked but the corners
    Plane<uint8_t> checked(width, height, 1);
    checked.at(0, 0) = 0;
    checked.at(width - 1, height - 1) = 0;
    // (0,0) from E (1,0): dx -3 dy -3 -> 0x1D | 0xD << 5 | 0x400 = 0x05BD
    // (7,5) from W (6,5): dx 2 dy 2   -> 0x02 | 0x2 << 5 | 0x400 = 0x0442
    VectorWords words = fill(forward, checked, 3);
    CHECK_EQ(words.at(0, 0), 0x05BDu);
    CHECK_EQ(words.at(7, 5), 0x0442u);
    words = fill(forward, checked, 4);
    CHECK_EQ(words.at(0, 0), 0x0000u);
    CHECK_EQ(words.at(7, 5), 0x0000u);

    // (0,3) alone, with only (7,2) and (7,4) checked in the whole field
    Plane<uint8_t> sparse(width, height, 0);
    sparse.at(7, 2) = 1;
    sparse.at(7, 4) = 1;
    words = fill(forward, sparse, 1);
    CHECK_EQ(words.at(0, 3), 0x0000u);
    // right-edge pixel (7,3) sees them as N and S: N first, (7,2) dx 3 dy -1
    //   0x03 | 0xF << 5 | 0x400 = 0x05E3
    CHECK_EQ(words.at(7, 3), 0x05E3u);
}

// Pad rows from 4 on are all 0, and a checked-looking pad row is no neighbour.
TEST(fill_pad_rows)
{
    const int width = 6, height = 6;
    Plane<Match> forward(width, height);
    Plane<uint8_t> checked(width, height, 0);
    for (int x = 0; x < width; ++x) {
        checked.at(x, 4) = 1;
        checked.at(x, 5) = 1;
    }
    checked.at(2, 1) = 1;
    const VectorWords words = fill(forward, checked, 1, 4);
    for (int x = 0; x < width; ++x) {
        CHECK_EQ(words.at(x, 3), 0x0000u);
        CHECK_EQ(words.at(x, 4), 0x0000u);
        CHECK_EQ(words.at(x, 5), 0x0000u);
    }
    CHECK_EQ(words.at(2, 1), kChecked00);
    CHECK_EQ(words.at(2, 2), 0x0400u);
}

// Whole pair with pad rows: rows from the first pad row give 0 words.
TEST(pair_pad_rows_zero)
{
    Luma frame(24, 14);
    uint32_t state = 99;
    for (auto& value : frame.data) {
        state = state * 1664525u + 1013904223u;
        value = static_cast<uint16_t>(state >> 20);
    }
    FlowOptions options;
    options.first_pad_row = 10;
    const PairResult result = run_pair(frame, frame, options);
    int nonzero_pad = 0, checked_above = 0;
    for (int y = 0; y < 14; ++y)
        for (int x = 0; x < 24; ++x) {
            if (y >= 10 && result.words.at(x, y) != 0)
                ++nonzero_pad;
            if (y < 4 && decode_word(result.words.at(x, y)).state == kChecked)
                ++checked_above;
        }
    CHECK_EQ(nonzero_pad, 0);
    // identical frames: rows clear of the pad rows match at (0,0) and check
    CHECK_EQ(checked_above, 4 * 24);
}

// FILL_MIN 9 to 15 disable filling as 0 does (register range 0..15).
TEST(pair_fill_min_above_eight)
{
    Luma previous(24, 14, 0);
    for (int y = 0; y < 14; ++y)
        for (int x = 0; x < 24; ++x)
            previous.at(x, y) = static_cast<uint16_t>((x * 37 + y * 101) % 4096);
    FlowOptions zero;
    zero.fill_min = 0;
    const PairResult reference = run_pair(previous, previous, zero);
    for (int fill_min : {9, 15}) {
        FlowOptions options;
        options.fill_min = fill_min;
        const PairResult result = run_pair(previous, previous, options);
        CHECK(result.words.data == reference.words.data);
    }
}

// ----------------------------------------------------------------------------
// Margin in the vector words
// ----------------------------------------------------------------------------
// Checked (1,1) and (4,1), row 3 a pad row with a checked-looking (1,3).
// Every pixel keeps a margin of its own, so a filled or invalid word that
// took it would show.
TEST(fill_word_margins)
{
    const int width = 8, height = 4;
    Plane<Match> forward(width, height);
    Plane<uint8_t> checked(width, height, 0);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            forward.at(x, y) = vector_at(x - 4, y - 2);
            forward.at(x, y).margin = static_cast<uint8_t>(1 + (x + y) % 9);
        }
    forward.at(1, 1) = vector_at(2, -1);
    forward.at(1, 1).margin = 13;
    forward.at(4, 1) = vector_at(-3, 2);
    forward.at(4, 1).margin = 11;
    forward.at(1, 3).margin = 6;
    checked.at(1, 1) = 1;
    checked.at(4, 1) = 1;
    checked.at(1, 3) = 1;

    struct Case { int x, y, state, own_margin, word_margin; uint16_t word; };
    const Case cases[] = {
        {1, 1, kChecked, 13, 13, 0x6BE2},
        {4, 1, kChecked, 11, 11, 0x5A5D},
        {0, 1, kFilled,   2, 13, 0x6DE2},
        {2, 1, kFilled,   4, 13, 0x6DE2},
        {3, 1, kFilled,   5, 11, 0x5C5D},
        {5, 1, kFilled,   7, 11, 0x5C5D},
        {0, 0, kFilled,   1, 13, 0x6DE2},
        {3, 0, kFilled,   4, 11, 0x5C5D},
        {1, 2, kFilled,   4, 13, 0x6DE2},
        {7, 1, kInvalid,  9,  0, 0x0000},
        {6, 2, kInvalid,  9,  0, 0x0000},
        {1, 3, kInvalid,  6,  0, 0x0000},
        {4, 3, kInvalid,  8,  0, 0x0000},
    };
    const VectorWords words = fill(forward, checked, 1, 3);
    for (const Case& c : cases) {
        CHECK_EQ(forward.at(c.x, c.y).margin, c.own_margin);
        CHECK_EQ(words.at(c.x, c.y), c.word);
        const VectorFields fields = decode_word(words.at(c.x, c.y));
        CHECK_EQ(fields.state, c.state);
        CHECK_EQ(fields.margin, c.word_margin);
    }
    for (int x = 0; x < width; ++x)
        CHECK_EQ(words.at(x, 3), 0x0000u);
}

// A 1x1 pair: both descriptors 0x0000, one valid candidate each way, (0,0)
// checked with margin 16.
TEST(pair_single_pixel)
{
    const Luma frame(1, 1, 0x123);
    const PairResult result = run_pair(frame, frame, FlowOptions());
    CHECK_EQ(result.previous_census.at(0, 0), 0x0000u);
    CHECK_EQ(result.forward.at(0, 0).cost, 0);
    CHECK_EQ(result.forward.at(0, 0).margin, 16);
    CHECK_EQ(result.backward.at(0, 0).margin, 16);
    CHECK_EQ(result.words.at(0, 0), 0x8200u);
    CHECK_EQ(result.stats.checked, 1);
}

// ----------------------------------------------------------------------------
// Vector word
// ----------------------------------------------------------------------------
//   (-12,-4) checked: 0x14 | 0xC << 5 (0x180) | 0x200            = 0x0394
//   (12,4) filled:    0x0C | 0x4 << 5 (0x080) | 0x400            = 0x048C
//   (0,0) checked:                               0x200           = 0x0200
//   (-1,-1) checked margin 31: 0x1F | 0x1E0 | 0x200 | 0xF800     = 0xFBFF
//   (5,-3) filled margin 3: 0x05 | 0xD << 5 (0x1A0) | 0x400 | 0x1800 = 0x1DA5
//   invalid with any vector: 0x0000
TEST(vector_word_packing)
{
    CHECK_EQ(vector_word(-12, -4, kChecked, 0), 0x0394u);
    CHECK_EQ(vector_word(12, 4, kFilled, 0), 0x048Cu);
    CHECK_EQ(vector_word(0, 0, kChecked, 0), 0x0200u);
    CHECK_EQ(vector_word(-1, -1, kChecked, 31), 0xFBFFu);
    CHECK_EQ(vector_word(5, -3, kFilled, 3), 0x1DA5u);
    CHECK_EQ(vector_word(5, -3, kInvalid, 3), 0x0000u);

    const VectorFields fields = decode_word(0x1DA5);
    CHECK_EQ(fields.dx, 5);
    CHECK_EQ(fields.dy, -3);
    CHECK_EQ(fields.state, 2);
    CHECK_EQ(fields.margin, 3);
    const VectorFields low = decode_word(0x0394);
    CHECK_EQ(low.dx, -12);
    CHECK_EQ(low.dy, -4);
    CHECK_EQ(low.state, 1);
}
