// ============================================================================
// flow.cpp : one frame pair from luma to vector words
// ============================================================================
#include "flow.h"

#include <stdexcept>

namespace risnjak {

FlowStats count_states(const VectorWords& words)
{
    FlowStats stats;
    stats.pixels = static_cast<long>(words.data.size());
    for (uint16_t word : words.data) {
        switch (decode_word(word).state) {
        case kChecked: ++stats.checked; break;
        case kFilled:  ++stats.filled; break;
        default:       ++stats.invalid; break;
        }
    }
    return stats;
}

PairResult run_pair(const Luma& previous, const Luma& current, const FlowOptions& options)
{
    if (previous.width != current.width || previous.height != current.height)
        throw std::invalid_argument("run_pair: frame sizes differ");
    if (options.threshold < 0 || options.threshold > 15)
        throw std::invalid_argument("run_pair: threshold outside 0..15");
    if (options.fill_min < 0 || options.fill_min > 15)
        throw std::invalid_argument("run_pair: fill_min outside 0..15");

    Luma padded = current;
    pad_rows(padded, options.first_pad_row);

    PairResult result;
    result.previous_census = census(previous);
    result.current_census = census(padded);
    result.forward = search(result.previous_census, result.current_census);
    result.backward = search(result.current_census, result.previous_census);
    result.checked = check(result.forward, result.backward, options.threshold, options.first_pad_row);
    result.words = fill(result.forward, result.checked, options.fill_min, options.first_pad_row);
    result.stats = count_states(result.words);
    return result;
}

}  // namespace risnjak
