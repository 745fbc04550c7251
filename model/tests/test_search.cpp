// ============================================================================
// test_search.cpp : cost, rank order, tie-break and exclusion
// ============================================================================
#include <array>
#include <cstdlib>
#include <set>
#include <vector>

#include "census.h"
#include "search.h"
#include "test_runner.h"

using namespace risnjak;

namespace {

// Descriptor planes filled with one value, one reference pixel set apart
Descriptors plane(int width, int height, uint16_t value)
{
    return Descriptors(width, height, value);
}

// Reference 0x0000 at (16,6) of 40x16, candidates 0xFFFF but the placed ones
struct Placed { int dx, dy; uint16_t value; };

struct PlacedSearch {
    Descriptors reference = plane(40, 16, 0xFFFF);
    Descriptors candidates = plane(40, 16, 0xFFFF);

    explicit PlacedSearch(const std::vector<Placed>& placed)
    {
        reference.at(16, 6) = 0x0000;
        for (const Placed& p : placed)
            candidates.at(16 + p.dx, 6 + p.dy) = p.value;
    }
};

const Candidate* find(const std::vector<Candidate>& detail, int dx, int dy)
{
    for (const Candidate& c : detail)
        if (c.dx == dx && c.dy == dy)
            return &c;
    return nullptr;
}

}  // namespace

// ----------------------------------------------------------------------------
// Hamming cost
// ----------------------------------------------------------------------------
//   ref 0x0000 vs 0xFFFF: 16      ref 0x00FF vs 0x0F0F: xor 0x0FF0, 8
//   ref 0x8001 vs 0x8001: 0       ref 0xA5A5 vs 0x5A5A: 16
//   ref 0x0001 vs 0x0003: 1
TEST(search_hamming_cost)
{
    struct Case { uint16_t ref, cand; int cost; };
    const Case cases[] = {
        {0x0000, 0xFFFF, 16}, {0x00FF, 0x0F0F, 8}, {0x8001, 0x8001, 0},
        {0xA5A5, 0x5A5A, 16}, {0x0001, 0x0003, 1},
    };
    for (const Case& c : cases) {
        Descriptors reference = plane(32, 12, 0);
        Descriptors candidates = plane(32, 12, c.cand);
        reference.at(16, 6) = c.ref;
        std::vector<Candidate> detail;
        const Match match = search_pixel(reference, candidates, 16, 6, &detail);
        for (const Candidate& cand : detail) {
            CHECK(cand.valid);
            CHECK_EQ(cand.cost, c.cost);
        }
        // every candidate costs the same, so (0,0) wins
        CHECK_EQ(match.cost, c.cost);
        CHECK_EQ(match.dx, 0);
        CHECK_EQ(match.dy, 0);
    }
}

// ----------------------------------------------------------------------------
// Rank order
// ----------------------------------------------------------------------------
TEST(search_rank_first_entries)
{
    const int expected[13][2] = {
        {0, 0},  {-1, 0},  {1, 0},  {0, -1}, {0, 1},  {-2, 0}, {2, 0},
        {-1, -1}, {1, -1}, {-1, 1}, {1, 1},  {0, -2}, {0, 2},
    };
    for (int r = 0; r < 13; ++r) {
        CHECK_EQ(search_rank(expected[r][0], expected[r][1]), r);
        int dx = 99, dy = 99;
        rank_offset(r, dx, dy);
        CHECK_EQ(dx, expected[r][0]);
        CHECK_EQ(dy, expected[r][1]);
    }
}

// Last four by hand: |dx|+|dy| = 16 only at (+-12, +-4); |dy| = 4 for all,
// then dy ascending, then dx ascending.
TEST(search_rank_last_entries)
{
    CHECK_EQ(search_rank(-12, -4), 221);
    CHECK_EQ(search_rank(12, -4), 222);
    CHECK_EQ(search_rank(-12, 4), 223);
    CHECK_EQ(search_rank(12, 4), 224);
}

// Every offset gets a distinct rank in 0..224, and rank follows the key
// (|dx|+|dy|, |dy|, dy, dx) for every pair of offsets.
TEST(search_rank_total_order)
{
    std::set<int> seen;
    std::vector<std::array<int, 5>> entries;
    for (int dy = -4; dy <= 4; ++dy) {
        for (int dx = -12; dx <= 12; ++dx) {
            const int r = search_rank(dx, dy);
            CHECK(r >= 0 && r < 225);
            seen.insert(r);
            entries.push_back({std::abs(dx) + std::abs(dy), std::abs(dy), dy, dx, r});

            int back_dx = 99, back_dy = 99;
            rank_offset(r, back_dx, back_dy);
            CHECK_EQ(back_dx, dx);
            CHECK_EQ(back_dy, dy);
        }
    }
    CHECK_EQ(static_cast<int>(seen.size()), 225);

    int misordered = 0;
    for (const auto& a : entries)
        for (const auto& b : entries) {
            const bool key_less = std::array<int, 4>{a[0], a[1], a[2], a[3]} <
                                  std::array<int, 4>{b[0], b[1], b[2], b[3]};
            if (key_less != (a[4] < b[4]))
                ++misordered;
        }
    CHECK_EQ(misordered, 0);
}

// ----------------------------------------------------------------------------
// Tie-break
// ----------------------------------------------------------------------------
// Reference 0x0000 at (16,6), candidates 0xFFFF (cost 16) except the listed
// positions. The least cost wins, and between equal costs the lower rank.
TEST(search_tie_break)
{
    struct Case {
        std::vector<Placed> placed;
        int dx, dy, cost;
    };
    const Case cases[] = {
        // (-2,0) rank 5 and (2,0) rank 6 both cost 1
        {{{2, 0, 0x0001}, {-2, 0, 0x0002}}, -2, 0, 1},
        // (1,-1) rank 8 and (-1,1) rank 9 both cost 2
        {{{-1, 1, 0x0003}, {1, -1, 0x0300}}, 1, -1, 2},
        // (0,2) rank 12 and (2,0) rank 6 both cost 1
        {{{0, 2, 0x8000}, {2, 0, 0x4000}}, 2, 0, 1},
        // lower cost beats lower rank: (12,4) cost 0, (0,0) cost 1
        {{{12, 4, 0x0000}, {0, 0, 0x0001}}, 12, 4, 0},
        // (0,0) cost 0 against (-1,0) cost 0
        {{{0, 0, 0x0000}, {-1, 0, 0x0000}}, 0, 0, 0},
        // corner offsets tie at cost 3: (-12,-4) rank 221 beats (12,4) rank 224
        {{{12, 4, 0x0007}, {-12, -4, 0x0700}}, -12, -4, 3},
    };
    for (const Case& c : cases) {
        const PlacedSearch placed(c.placed);
        const Match match = search_pixel(placed.reference, placed.candidates, 16, 6);
        CHECK_EQ(match.dx, c.dx);
        CHECK_EQ(match.dy, c.dy);
        CHECK_EQ(match.cost, c.cost);

        // the whole-frame search agrees
        const Plane<Match> all = search(placed.reference, placed.candidates);
        CHECK_EQ(all.at(16, 6).dx, c.dx);
        CHECK_EQ(all.at(16, 6).dy, c.dy);
    }
}

// ----------------------------------------------------------------------------
// Exclusion at the borders
// ----------------------------------------------------------------------------
// Reference 0x0000 at the pixel, candidates 0xFFFF (16). Left and right:
// every candidate but (0,0) costs 15, so the best rank inside wins, (-1,0)
// rank 1 where it exists, else (1,0) rank 2. Top and bottom: only dx = 0
// candidates other than (0,0) cost 15, so (0,-1) rank 3 wins where it exists,
// else (0,1) rank 4.
TEST(search_excludes_outside_candidates)
{
    const int width = 30, height = 12;
    struct Case { int x, y; bool column_only; int dx, dy; };
    const Case cases[] = {
        {0, 6, false, 1, 0},           // left border
        {width - 1, 6, false, -1, 0},  // right border
        {15, 0, true, 0, 1},           // top border
        {15, height - 1, true, 0, -1}, // bottom border
    };
    for (const Case& c : cases) {
        Descriptors reference = plane(width, height, 0xFFFF);
        Descriptors candidates = plane(width, height, 0xFFFF);
        reference.at(c.x, c.y) = 0x0000;
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x)
                if (!(x == c.x && y == c.y) && (!c.column_only || x == c.x))
                    candidates.at(x, y) = 0x7FFF;
        std::vector<Candidate> detail;
        const Match match = search_pixel(reference, candidates, c.x, c.y, &detail);
        CHECK_EQ(match.dx, c.dx);
        CHECK_EQ(match.dy, c.dy);
        CHECK_EQ(match.cost, 15);
    }
}

// Valid candidate counts by hand on a 30x12 image:
//   corner (0,0): dx 0..12, dy 0..4        -> 13 x 5 = 65
//   corner (29,11): dx -12..0, dy -4..0    -> 65
//   left edge (0,6): dx 0..12, dy -4..4    -> 117
//   (3,2): dx -3..12 (16), dy -2..4 (7)    -> 112
//   interior (15,6): 225
TEST(search_valid_candidate_counts)
{
    const Descriptors reference = plane(30, 12, 0);
    const Descriptors candidates = plane(30, 12, 0);
    struct Case { int x, y, count; };
    const Case cases[] = {{0, 0, 65}, {29, 11, 65}, {0, 6, 117}, {3, 2, 112}, {15, 6, 225}};
    for (const Case& c : cases) {
        std::vector<Candidate> detail;
        search_pixel(reference, candidates, c.x, c.y, &detail);
        int valid = 0;
        for (const Candidate& cand : detail)
            valid += cand.valid ? 1 : 0;
        CHECK_EQ(valid, c.count);
        CHECK_EQ(static_cast<int>(detail.size()), 225);
        const Candidate* outside = find(detail, -1, -1);
        if (c.x == 0 || c.y == 0)
            CHECK(outside != nullptr && !outside->valid);
    }
}

// No winner ever points outside the image, on random descriptors.
TEST(search_endpoints_inside)
{
    const int width = 26, height = 11;
    Descriptors reference(width, height);
    Descriptors candidates(width, height);
    uint32_t state = 12345;
    auto next = [&]() { state = state * 1664525u + 1013904223u; return static_cast<uint16_t>(state >> 16); };
    for (auto& value : reference.data) value = next();
    for (auto& value : candidates.data) value = next();
    const Plane<Match> out = search(reference, candidates);
    int outside = 0;
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            const Match& m = out.at(x, y);
            if (!reference.inside(x + m.dx, y + m.dy))
                ++outside;
        }
    CHECK_EQ(outside, 0);
}

// ----------------------------------------------------------------------------
// Match margin
// ----------------------------------------------------------------------------
TEST(search_margin_interior)
{
    struct Case {
        std::vector<Placed> placed;
        int dx, dy, cost, second, margin;
    };
    const Case cases[] = {
        {{},                                         0,  0, 16, 16,  0},
        {{{2, 0, 0x0010}, {-5, 1, 0x0100}},          2,  0,  1,  1,  0},
        {{{0, 0, 0x0000}, {-1, 0, 0x0000}},          0,  0,  0,  0,  0},
        {{{-5, 1, 0x0300}, {2, 0, 0x0010}},          2,  0,  1,  2,  1},
        {{{2, 0, 0x0010}, {-5, 1, 0x0700}},          2,  0,  1,  3,  2},
        {{{12, 4, 0x0000}, {0, 0, 0x001F}},         12,  4,  0,  5,  5},
        {{{3, -2, 0x0000}},                          3, -2,  0, 16, 16},
        {{{-12, -4, 0x0FF0}, {12, 4, 0x7FFF}},     -12, -4,  8, 15,  7},
    };
    for (const Case& c : cases) {
        const PlacedSearch placed(c.placed);
        std::vector<Candidate> detail;
        const Match match = search_pixel(placed.reference, placed.candidates, 16, 6, &detail);
        CHECK_EQ(match.dx, c.dx);
        CHECK_EQ(match.dy, c.dy);
        CHECK_EQ(match.cost, c.cost);
        CHECK_EQ(match.margin, c.margin);
        CHECK_EQ(c.second - c.cost, c.margin);

        int others = 0;
        for (const Candidate& cand : detail)
            if (cand.valid && cand.cost == c.second && !(cand.dx == c.dx && cand.dy == c.dy))
                ++others;
        CHECK(others > 0);

        const Plane<Match> all = search(placed.reference, placed.candidates);
        CHECK_EQ(all.at(16, 6).margin, c.margin);
    }
}

// Candidates outside the image take no part, even where a zero descriptor
// (cost 2) or a read that wraps to the far end of a row (cost 1) would cost
// less than the second best inside.
TEST(search_margin_borders)
{
    const int width = 30, height = 12;
    struct Case {
        int x, y, second_dx, second_dy;
        uint16_t second_value;
        int valid, second, margin;
    };
    const Case cases[] = {
        {0,          0,           12,  4, 0x00FC,  65,  8,  8},
        {0,          0,            1,  0, 0xFFFC,  65, 16, 16},
        {width - 1,  height - 1, -12, -4, 0x001C,  65,  5,  5},
        {width - 1,  0,           -1,  1, 0x0F0F,  65,  6,  6},
        {0,          height - 1,   5, -3, 0x0003,  65,  0,  0},
        {0,          6,            3, -4, 0x0F03, 117,  4,  4},
        {width - 1,  6,          -12,  4, 0x3FFC, 117, 14, 14},
        {15,         0,            0,  4, 0x07F3, 125,  7,  7},
        {15,         height - 1,  -7, -1, 0x00F3, 125,  4,  4},
    };
    for (const Case& c : cases) {
        Descriptors reference = plane(width, height, 0xFFFF);
        Descriptors candidates = plane(width, height, 0xFFFC);
        reference.at(c.x, c.y) = 0x0003;
        candidates.at(c.x, c.y) = 0x0003;
        candidates.at(c.x + c.second_dx, c.y + c.second_dy) = c.second_value;

        int wrap_first = -1;
        if (c.x == 0)
            wrap_first = width - kRangeX;
        else if (c.x == width - 1)
            wrap_first = 0;
        if (wrap_first >= 0)
            for (int y = 0; y < height; ++y)
                for (int x = wrap_first; x < wrap_first + kRangeX; ++x)
                    candidates.at(x, y) = 0x0001;

        std::vector<Candidate> detail;
        const Match match = search_pixel(reference, candidates, c.x, c.y, &detail);
        int valid = 0;
        for (const Candidate& cand : detail)
            valid += cand.valid ? 1 : 0;
        CHECK_EQ(valid, c.valid);
        CHECK_EQ(match.dx, 0);
        CHECK_EQ(match.dy, 0);
        CHECK_EQ(match.cost, 0);
        CHECK_EQ(match.margin, c.margin);
        CHECK_EQ(c.second, c.margin);

        const Plane<Match> all = search(reference, candidates);
        CHECK_EQ(all.at(c.x, c.y).margin, c.margin);
    }
}

TEST(search_margin_single_candidate)
{
    const Descriptors reference = plane(1, 1, 0x00F0);
    const Descriptors candidates = plane(1, 1, 0x00F1);
    std::vector<Candidate> detail;
    const Match match = search_pixel(reference, candidates, 0, 0, &detail);
    int valid = 0;
    for (const Candidate& cand : detail)
        valid += cand.valid ? 1 : 0;
    CHECK_EQ(valid, 1);
    CHECK_EQ(match.dx, 0);
    CHECK_EQ(match.dy, 0);
    CHECK_EQ(match.cost, 1);
    CHECK_EQ(match.margin, 16);
    CHECK_EQ(search(reference, candidates).at(0, 0).margin, 16);
}

// ----------------------------------------------------------------------------
// Pan through census and search
// ----------------------------------------------------------------------------
// Current frame = previous shifted by (3, 1). Where every census position of
// both frames is inside (x 3..33, y 3..18 of a 40x24 frame) the descriptors
// agree exactly, so (3,1) costs 0 there: every winner must cost 0 and rank
// no later than (3,1). A local maximum (descriptor 0, about one pixel in 17)
// matches many flat offsets, so (3,1) itself is required for 80% only.
TEST(search_pan_through_census)
{
    const int width = 40, height = 24;
    Luma previous(width, height);
    uint32_t state = 777;
    for (auto& value : previous.data) {
        state = state * 1664525u + 1013904223u;
        value = static_cast<uint16_t>(state >> 20);
    }
    Luma current(width, height, 0);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            if (previous.inside(x - 3, y - 1))
                current.at(x, y) = previous.at(x - 3, y - 1);

    const Plane<Match> forward = search(census(previous), census(current));
    const int pan_rank = search_rank(3, 1);
    int total = 0, hits = 0, costly = 0, late = 0;
    for (int y = 3; y <= 18; ++y)
        for (int x = 3; x <= 33; ++x) {
            ++total;
            const Match& m = forward.at(x, y);
            if (m.cost != 0)
                ++costly;
            if (search_rank(m.dx, m.dy) > pan_rank)
                ++late;
            if (m.dx == 3 && m.dy == 1)
                ++hits;
        }
    CHECK_EQ(costly, 0);
    CHECK_EQ(late, 0);
    CHECK(hits * 100 >= total * 80);
}
