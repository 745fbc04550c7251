// ============================================================================
// search.cpp : census Hamming search with rank tie-break
// ============================================================================
#include "search.h"

#include <algorithm>
#include <array>
#include <cstdlib>
#include <stdexcept>

namespace risnjak {

namespace {

constexpr int kColumns = 2 * kRangeX + 1;
constexpr int kNoCost = 255;

struct RankTable {
    std::array<uint8_t, kCandidates> rank{};
    std::array<int8_t, kCandidates> dx{};
    std::array<int8_t, kCandidates> dy{};

    RankTable()
    {
        std::array<int, kCandidates> order{};
        for (int i = 0; i < kCandidates; ++i)
            order[i] = i;

        auto key = [](int index) {
            const int dx = index % kColumns - kRangeX;
            const int dy = index / kColumns - kRangeY;
            return std::array<int, 4>{std::abs(dx) + std::abs(dy), std::abs(dy), dy, dx};
        };
        std::sort(order.begin(), order.end(), [&](int a, int b) { return key(a) < key(b); });

        for (int r = 0; r < kCandidates; ++r) {
            rank[order[r]] = static_cast<uint8_t>(r);
            dx[r] = static_cast<int8_t>(order[r] % kColumns - kRangeX);
            dy[r] = static_cast<int8_t>(order[r] / kColumns - kRangeY);
        }
    }
};

const RankTable& rank_table()
{
    static const RankTable table;
    return table;
}

inline int hamming(uint16_t a, uint16_t b)
{
    return __builtin_popcount(static_cast<unsigned>(a ^ b));
}

// Winner key is cost * 256 + rank, so one compare gives the (cost, rank) order.
// The margin needs only the two least costs of all candidates, whatever their
// ranks, so they are kept without branches beside the key.
Match search_one(const Descriptors& reference, const Descriptors& candidates, int x, int y,
                 const RankTable& table)
{
    const uint16_t ref = reference.at(x, y);
    int best_key = 1 << 30;
    int best_cost = kNoCost;
    int second_cost = kNoCost;

    const int dx_low = std::max(-kRangeX, -x);
    const int dx_high = std::min(kRangeX, candidates.width - 1 - x);
    const int dy_low = std::max(-kRangeY, -y);
    const int dy_high = std::min(kRangeY, candidates.height - 1 - y);

    for (int dy = dy_low; dy <= dy_high; ++dy) {
        const uint16_t* cand = candidates.row(y + dy) + x;
        const uint8_t* ranks = &table.rank[(dy + kRangeY) * kColumns + kRangeX];
        for (int dx = dx_low; dx <= dx_high; ++dx) {
            const int cost = hamming(ref, cand[dx]);
            best_key = std::min(best_key, (cost << 8) | ranks[dx]);
            second_cost = std::min(second_cost, std::max(best_cost, cost));
            best_cost = std::min(best_cost, cost);
        }
    }

    Match match;
    const int best_rank = best_key & 0xff;
    match.dx = table.dx[best_rank];
    match.dy = table.dy[best_rank];
    match.cost = static_cast<uint8_t>(best_cost);
    match.margin = static_cast<uint8_t>(second_cost == kNoCost ? kLoneMargin : second_cost - best_cost);
    return match;
}

void check_sizes(const Descriptors& reference, const Descriptors& candidates)
{
    if (reference.width != candidates.width || reference.height != candidates.height)
        throw std::invalid_argument("search: reference and candidate sizes differ");
    if (reference.width < 1 || reference.height < 1)
        throw std::invalid_argument("search: empty image");
}

}  // namespace

int search_rank(int dx, int dy)
{
    if (std::abs(dx) > kRangeX || std::abs(dy) > kRangeY)
        throw std::out_of_range("search_rank: offset outside the search range");
    return rank_table().rank[(dy + kRangeY) * kColumns + dx + kRangeX];
}

void rank_offset(int rank, int& dx, int& dy)
{
    if (rank < 0 || rank >= kCandidates)
        throw std::out_of_range("rank_offset: rank outside 0..224");
    dx = rank_table().dx[rank];
    dy = rank_table().dy[rank];
}

Match search_pixel(const Descriptors& reference, const Descriptors& candidates, int x, int y,
                   std::vector<Candidate>* detail)
{
    check_sizes(reference, candidates);
    if (!reference.inside(x, y))
        throw std::out_of_range("search_pixel: pixel outside the image");

    const RankTable& table = rank_table();
    if (detail) {
        detail->assign(kCandidates, Candidate());
        for (int r = 0; r < kCandidates; ++r) {
            Candidate& c = (*detail)[r];
            c.dx = table.dx[r];
            c.dy = table.dy[r];
            c.rank = r;
            c.valid = candidates.inside(x + c.dx, y + c.dy);
            if (c.valid) {
                c.descriptor = candidates.at(x + c.dx, y + c.dy);
                c.cost = hamming(reference.at(x, y), c.descriptor);
            }
        }
    }
    return search_one(reference, candidates, x, y, table);
}

Plane<Match> search(const Descriptors& reference, const Descriptors& candidates)
{
    check_sizes(reference, candidates);
    const RankTable& table = rank_table();
    Plane<Match> out(reference.width, reference.height);

#pragma omp parallel for schedule(dynamic, 4)
    for (int y = 0; y < reference.height; ++y) {
        for (int x = 0; x < reference.width; ++x) {
            out.at(x, y) = search_one(reference, candidates, x, y, table);
        }
    }
    return out;
}

}  // namespace risnjak
