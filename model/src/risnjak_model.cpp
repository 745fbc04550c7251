// ============================================================================
// risnjak_model.cpp : bit-exact flow model command line
// ============================================================================
#include <algorithm>
#include <array>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

#include "case_file.h"
#include "files.h"
#include "flow.h"
#include "score.h"

using namespace risnjak;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: risnjak_model [options] SEQUENCE\n"
                 "  -o FILE              vector words of every pair (vector file)\n"
                 "  --hex FILE           vector words, one per line\n"
                 "  --datagrams FILE     datagram payloads, concatenated\n"
                 "  --datagrams-hex FILE datagram payload bytes, one per line\n"
                 "  --luma-hex FILE      input luma, one per line\n"
                 "  --threshold N        consistency threshold 0..15 (1)\n"
                 "  --fill-min N         hole-fill minimum neighbours 0..8 (2)\n"
                 "  --pad P              rows from P on are pad in every frame\n"
                 "  --pad-frame K:P      rows from P on are pad in frame K\n"
                 "  --first-frame N      frame number of the first frame (0)\n"
                 "  --flags F            frame-start flags of every pair (0)\n"
                 "  --status S           final status of every pair (flags, plus ERROR with pad rows)\n"
                 "  --link-state L       link state byte (0)\n"
                 "  --pairs N            stop after N pairs\n"
                 "  --case FILE          model settings and expectations of a test case\n"
                 "  --compare FILE       compare with a vector file, exit 1 on a difference\n"
                 "  --truth FILE         score against a generator truth file\n"
                 "  --min-truth F        exit 1 when a pair's truth match is below F\n"
                 "  --require-checks     exit 1 when no check is requested\n"
                 "  --dump K:X,Y         print the search of pixel (X,Y) in pair K\n");
}

struct Options {
    std::string sequence, output, hex, datagrams, datagrams_hex, luma_hex;
    std::string case_path, compare, truth;
    std::optional<int> threshold, fill_min, pad_all;
    std::vector<PadSetting> pads;
    int first_frame = 0;
    int flags = 0;
    std::optional<int> status;
    int link_state = 0;
    int pairs = -1;
    double min_truth = -1;
    bool require_checks = false;
    bool dump = false;
    int dump_pair = 0, dump_x = 0, dump_y = 0;
};

int parse_int(const std::string& text, const std::string& option, long low, long high)
{
    std::size_t used = 0;
    long value = 0;
    try {
        value = std::stol(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size() || value < low || value > high)
        throw std::runtime_error(option + ": expected an integer in " + std::to_string(low) + ".." +
                                 std::to_string(high) + ", got '" + text + "'");
    return static_cast<int>(value);
}

Options parse(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error(arg + " needs a value");
            return argv[++i];
        };
        if (arg == "-o") o.output = value();
        else if (arg == "--hex") o.hex = value();
        else if (arg == "--datagrams") o.datagrams = value();
        else if (arg == "--datagrams-hex") o.datagrams_hex = value();
        else if (arg == "--luma-hex") o.luma_hex = value();
        else if (arg == "--threshold") o.threshold = parse_int(value(), arg, 0, 15);
        else if (arg == "--fill-min") o.fill_min = parse_int(value(), arg, 0, 15);
        else if (arg == "--pad") o.pad_all = parse_int(value(), arg, 0, 1 << 20);
        else if (arg == "--pad-frame") {
            const std::string text = value();
            const std::size_t colon = text.find(':');
            if (colon == std::string::npos)
                throw std::runtime_error("--pad-frame: expected K:P");
            o.pads.push_back({parse_int(text.substr(0, colon), arg, 0, 1 << 20),
                              parse_int(text.substr(colon + 1), arg, 0, 1 << 20)});
        }
        else if (arg == "--first-frame") o.first_frame = parse_int(value(), arg, 0, 0xffff);
        else if (arg == "--flags") o.flags = parse_int(value(), arg, 0, 0xff);
        else if (arg == "--status") o.status = parse_int(value(), arg, 0, 0xff);
        else if (arg == "--link-state") o.link_state = parse_int(value(), arg, 0, 3);
        else if (arg == "--pairs") o.pairs = parse_int(value(), arg, 1, 1 << 20);
        else if (arg == "--case") o.case_path = value();
        else if (arg == "--compare") o.compare = value();
        else if (arg == "--truth") o.truth = value();
        else if (arg == "--min-truth") {
            const std::string text = value();
            std::size_t used = 0;
            try {
                o.min_truth = std::stod(text, &used);
            } catch (const std::exception&) {
                used = 0;
            }
            if (used == 0 || used != text.size() || o.min_truth < 0 || o.min_truth > 1)
                throw std::runtime_error("--min-truth: expected a fraction in 0..1, got '" + text + "'");
        }
        else if (arg == "--require-checks") o.require_checks = true;
        else if (arg == "--dump") {
            const std::string text = value();
            const std::size_t colon = text.find(':');
            const std::size_t comma = text.find(',');
            if (colon == std::string::npos || comma == std::string::npos || comma < colon)
                throw std::runtime_error("--dump: expected K:X,Y");
            o.dump = true;
            o.dump_pair = parse_int(text.substr(0, colon), arg, 0, 1 << 20);
            o.dump_x = parse_int(text.substr(colon + 1, comma - colon - 1), arg, 0, 1 << 20);
            o.dump_y = parse_int(text.substr(comma + 1), arg, 0, 1 << 20);
        }
        else if (arg == "-h" || arg == "--help") { usage(); std::exit(0); }
        else if (!arg.empty() && arg[0] == '-') throw std::runtime_error("unknown option " + arg);
        else if (o.sequence.empty()) o.sequence = arg;
        else throw std::runtime_error("more than one sequence file");
    }
    if (o.sequence.empty()) {
        usage();
        std::exit(2);
    }
    return o;
}

// ---------------------------------------------------------------------------
// Search dump of one pixel
// ---------------------------------------------------------------------------

void print_search(const char* name, const Descriptors& reference, const Descriptors& candidates, int x,
                  int y)
{
    std::vector<Candidate> detail;
    const Match match = search_pixel(reference, candidates, x, y, &detail);

    std::printf("%s search at (%d,%d), reference 0x%04x\n", name, x, y, reference.at(x, y));
    std::printf("  rank   dx   dy  candidate  cost\n");
    for (const Candidate& c : detail) {
        if (c.valid)
            std::printf("  %4d  %3d  %3d     0x%04x  %4d\n", c.rank, c.dx, c.dy, c.descriptor, c.cost);
        else
            std::printf("  %4d  %3d  %3d    outside     -\n", c.rank, c.dx, c.dy);
    }
    std::printf("  winner dx %d dy %d cost %d rank %d margin %d\n\n", match.dx, match.dy, match.cost,
                search_rank(match.dx, match.dy), match.margin);
}

void dump_pixel(const PairResult& result, const Options& o, const FlowOptions& flow)
{
    const int x = o.dump_x, y = o.dump_y;
    if (!result.forward.inside(x, y))
        throw std::runtime_error("--dump: pixel outside the frame");

    std::printf("pair %d pixel (%d,%d)\n\n", o.dump_pair, x, y);
    print_search("forward", result.previous_census, result.current_census, x, y);
    print_search("backward", result.current_census, result.previous_census, x, y);

    const Match& f = result.forward.at(x, y);
    const Match& b = result.backward.at(x + f.dx, y + f.dy);
    const int distance = std::abs(f.dx + b.dx) + std::abs(f.dy + b.dy);
    std::printf("check: forward (%d,%d), endpoint (%d,%d), backward (%d,%d), distance %d, threshold %d%s -> %s\n",
                f.dx, f.dy, x + f.dx, y + f.dy, b.dx, b.dy, distance, flow.threshold,
                y >= flow.first_pad_row ? ", pad row" : "", result.checked.at(x, y) ? "checked" : "not checked");

    const uint16_t word = result.words.at(x, y);
    const VectorFields fields = decode_word(word);
    static const char* const names[] = {"invalid", "checked", "filled", "reserved"};
    std::printf("output word 0x%04x: %s, dx %d dy %d margin %d\n", word, names[fields.state], fields.dx,
                fields.dy, fields.margin);
}

// ---------------------------------------------------------------------------
// Scores
// ---------------------------------------------------------------------------

double ratio(long part, long whole)
{
    return whole > 0 ? static_cast<double>(part) / static_cast<double>(whole) : 0.0;
}

// ---------------------------------------------------------------------------
// Margin distribution
// ---------------------------------------------------------------------------

struct MarginHistogram {
    std::array<long, 32> checked{};
    std::array<long, 32> filled{};
};

MarginHistogram margin_histogram(const VectorWords& words)
{
    MarginHistogram histogram;
    for (uint16_t word : words.data) {
        const VectorFields fields = decode_word(word);
        if (fields.state == kChecked)
            ++histogram.checked[fields.margin];
        else if (fields.state == kFilled)
            ++histogram.filled[fields.margin];
    }
    return histogram;
}

// A quantile q is the least margin m whose cumulative count reaches q * words.
void print_margin_row(int pair, const char* state, const std::array<long, 32>& counts)
{
    long words = 0, sum = 0;
    int highest = kLoneMargin;
    for (int m = 0; m < 32; ++m) {
        words += counts[m];
        sum += counts[m] * m;
        if (counts[m])
            highest = std::max(highest, m);
    }

    std::printf("%4d  %-7s  %9ld", pair, state, words);
    if (words == 0) {
        std::printf("       -    -    -    -    -    -\n");
        return;
    }
    std::printf("  %6.3f", static_cast<double>(sum) / static_cast<double>(words));
    for (double q : {0.10, 0.25, 0.50, 0.75, 0.90}) {
        long cumulative = 0;
        int m = 0;
        while (m < 31 && static_cast<double>(cumulative + counts[m]) < q * static_cast<double>(words))
            cumulative += counts[m++];
        std::printf("  %3d", m);
    }
    std::printf(" ");
    for (int m = 0; m <= highest; ++m)
        std::printf(" %ld", counts[m]);
    std::printf("\n");
}

void print_margins(const std::vector<MarginHistogram>& margins)
{
    std::printf("\nmargin of checked and filled words\n");
    std::printf("pair  state        words    mean  p10  p25  p50  p75  p90  words of margin 0, 1, 2, ...\n");
    for (std::size_t k = 0; k < margins.size(); ++k) {
        std::array<long, 32> both{};
        for (int m = 0; m < 32; ++m)
            both[m] = margins[k].checked[m] + margins[k].filled[m];
        print_margin_row(static_cast<int>(k), "checked", margins[k].checked);
        print_margin_row(static_cast<int>(k), "filled", margins[k].filled);
        print_margin_row(static_cast<int>(k), "both", both);
    }
}

// ---------------------------------------------------------------------------
// Main flow
// ---------------------------------------------------------------------------

int run(int argc, char** argv)
{
    const Options o = parse(argc, argv);

    CaseConfig config;
    if (!o.case_path.empty())
        config = read_case(o.case_path);

    FlowOptions flow;
    flow.threshold = o.threshold.value_or(config.threshold);
    flow.fill_min = o.fill_min.value_or(config.fill_min);
    const double min_truth = o.min_truth >= 0 ? o.min_truth : config.min_truth;
    if ((min_truth >= 0 || config.max_beyond >= 0) && o.truth.empty())
        throw std::runtime_error("a truth match check needs --truth");

    std::vector<Luma> frames = read_sequence(o.sequence);
    if (frames.size() < 2)
        throw std::runtime_error(o.sequence + ": fewer than two frames");
    const int width = frames[0].width;
    const int height = frames[0].height;
    if (height < 9)
        throw std::runtime_error(o.sequence + ": frame height below 9");

    // pad rows per frame
    std::vector<int> first_pad(frames.size(), kNoPad);
    std::vector<PadSetting> pads = config.pads;
    pads.insert(pads.end(), o.pads.begin(), o.pads.end());
    if (o.pad_all)
        for (std::size_t k = 0; k < frames.size(); ++k)
            pads.push_back({static_cast<int>(k), *o.pad_all});
    for (const PadSetting& pad : pads) {
        if (pad.frame >= static_cast<int>(frames.size()))
            throw std::runtime_error("pad setting for frame " + std::to_string(pad.frame) + " beyond the sequence");
        first_pad[pad.frame] = std::min(first_pad[pad.frame], pad.first_row);
    }
    for (std::size_t k = 0; k < frames.size(); ++k)
        pad_rows(frames[k], first_pad[k]);

    if (!o.luma_hex.empty()) {
        std::ofstream hex(o.luma_hex);
        for (const Luma& frame : frames)
            write_hex(hex, frame.data.data(), frame.data.size(), 3);
        if (!hex)
            throw std::runtime_error(o.luma_hex + ": write failed");
    }

    std::vector<VectorWords> compare, truth;
    if (!o.compare.empty())
        compare = read_vectors(o.compare);
    if (!o.truth.empty())
        truth = read_vectors(o.truth);

    int pairs = static_cast<int>(frames.size()) - 1;
    if (o.pairs > 0)
        pairs = std::min(pairs, o.pairs);
    for (const auto* reference : {&compare, &truth}) {
        if (reference->empty())
            continue;
        if (static_cast<int>(reference->size()) < pairs || (*reference)[0].width != width ||
            (*reference)[0].height != height)
            throw std::runtime_error("vector file does not match the sequence size or pair count");
    }
    for (const Expectation& expect : config.expectations)
        if (expect.pair >= pairs)
            throw std::runtime_error(o.case_path + ":" + std::to_string(expect.line) + ": pair beyond the run");
    if (o.dump && o.dump_pair >= pairs)
        throw std::runtime_error("--dump: pair beyond the sequence");

    std::ofstream hex, datagrams, datagrams_hex;
    auto open = [](std::ofstream& stream, const std::string& path, bool binary) {
        if (path.empty())
            return;
        stream.open(path, binary ? std::ios::binary : std::ios::out);
        if (!stream)
            throw std::runtime_error(path + ": cannot open for writing");
    };
    open(hex, o.hex, false);
    open(datagrams, o.datagrams, true);
    open(datagrams_hex, o.datagrams_hex, false);

    std::printf("%s: %dx%d, %zu frames, threshold %d, fill_min %d\n", o.sequence.c_str(), width, height,
                frames.size(), flow.threshold, flow.fill_min);
    std::printf("pair  frames   first_pad  invalid   checked   filled    valid_count  seconds%s\n",
                truth.empty() ? "" : "  truth_match  checked_wrong  beyond_match");

    std::vector<VectorWords> outputs;
    std::vector<MarginHistogram> margins;
    int failures = 0;
    for (int k = 0; k < pairs; ++k) {
        const auto start = std::chrono::steady_clock::now();
        flow.first_pad_row = first_pad[k + 1];
        PairResult result = run_pair(frames[k], frames[k + 1], flow);
        const double seconds =
            std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        const FlowStats& s = result.stats;
        char pad_text[16] = "-";
        if (flow.first_pad_row < height)
            std::snprintf(pad_text, sizeof pad_text, "%d", flow.first_pad_row);
        std::printf("%4d  %3d-%-3d  %9s  %.6f  %.6f  %.6f  %11u  %7.2f", k, k, k + 1, pad_text,
                    ratio(s.invalid, s.pixels), ratio(s.checked, s.pixels), ratio(s.filled, s.pixels),
                    valid_count(result.words, height), seconds);
        if (!truth.empty()) {
            const TruthScore t = score_truth(result.words, truth[k]);
            const double match = ratio(t.matched, t.truth_pixels);
            const double beyond = ratio(t.beyond_matched, t.beyond_pixels);
            std::printf("  %11.6f  %13.6f", match, ratio(t.checked_wrong, t.checked));
            if (t.beyond_pixels > 0)
                std::printf("  %12.6f", beyond);
            else
                std::printf("  %12s", "-");
            if (match < min_truth) {
                std::printf("  below %.4f", min_truth);
                ++failures;
            }
            if (config.max_beyond >= 0 && t.beyond_pixels == 0) {
                std::printf("  no true motion beyond the range");
                ++failures;
            } else if (config.max_beyond >= 0 && beyond > config.max_beyond) {
                std::printf("  beyond match above %.4f", config.max_beyond);
                ++failures;
            }
        }
        if (config.max_mean_margin >= 0) {
            const MarginMean margin = checked_margin(result.words);
            if (margin.words == 0) {
                std::printf("  no checked word");
                ++failures;
            } else if (margin.mean > config.max_mean_margin) {
                std::printf("  mean checked margin %.3f above %.3f", margin.mean, config.max_mean_margin);
                ++failures;
            }
        }
        std::printf("\n");
        margins.push_back(margin_histogram(result.words));

        // expectations of the case file
        for (const Expectation& expect : config.expectations) {
            if (expect.pair != k)
                continue;
            for (int y = expect.y_first; y <= expect.y_last; ++y) {
                for (int x = expect.x_first; x <= expect.x_last; ++x) {
                    if (!result.words.inside(x, y))
                        throw std::runtime_error(o.case_path + ":" + std::to_string(expect.line) +
                                                 ": expectation outside the frame");
                    const uint16_t word = result.words.at(x, y);
                    if (word != expect.word) {
                        std::printf("MISMATCH %s:%d pair %d (%d,%d): model 0x%04x, expected 0x%04x\n",
                                    o.case_path.c_str(), expect.line, k, x, y, word, expect.word);
                        ++failures;
                    }
                }
            }
        }

        // reference vector file
        if (!compare.empty()) {
            long differences = 0;
            for (int y = 0; y < height; ++y) {
                for (int x = 0; x < width; ++x) {
                    const uint16_t want = compare[k].at(x, y);
                    if (result.words.at(x, y) == want)
                        continue;
                    if (differences < 10)
                        std::printf("MISMATCH %s pair %d (%d,%d): model 0x%04x, file 0x%04x\n", o.compare.c_str(),
                                    k, x, y, result.words.at(x, y), want);
                    ++differences;
                }
            }
            if (differences) {
                std::printf("MISMATCH %s pair %d: %ld words differ\n", o.compare.c_str(), k, differences);
                ++failures;
            }
        }

        if (o.dump && o.dump_pair == k) {
            std::printf("\n");
            dump_pixel(result, o, flow);
            std::printf("\n");
        }

        if (hex.is_open())
            write_hex(hex, result.words.data.data(), result.words.data.size(), 4);

        if (datagrams.is_open() || datagrams_hex.is_open()) {
            FrameHeader header;
            header.frame_number = static_cast<uint16_t>(o.first_frame + k + 1);
            header.start_flags = static_cast<uint8_t>(o.flags);
            const bool padded = flow.first_pad_row < height;
            header.final_status = static_cast<uint8_t>(o.status.value_or(o.flags | (padded ? kFlagError : 0)));
            header.link_state = static_cast<uint8_t>(o.link_state);
            for (const Payload& payload : frame_datagrams(result.words, header)) {
                if (datagrams.is_open())
                    datagrams.write(reinterpret_cast<const char*>(payload.data()),
                                    static_cast<std::streamsize>(payload.size()));
                if (datagrams_hex.is_open())
                    write_hex(datagrams_hex, payload.data(), payload.size());
            }
        }

        if (!o.output.empty())
            outputs.push_back(std::move(result.words));
    }

    print_margins(margins);

    if (!o.output.empty())
        write_vectors(o.output, outputs);
    for (std::ofstream* stream : {&hex, &datagrams, &datagrams_hex})
        if (stream->is_open() && !*stream)
            throw std::runtime_error("write failed");

    if (failures) {
        std::printf("FAIL: %d check(s) failed\n", failures);
        return 1;
    }
    const bool requested = !config.expectations.empty() || !compare.empty() || min_truth >= 0 ||
                           config.max_beyond >= 0 || config.max_mean_margin >= 0;
    if (requested) {
        std::printf("PASS\n");
        return 0;
    }
    if (o.require_checks) {
        std::printf("FAIL: no checks requested\n");
        return 1;
    }
    std::printf("no checks requested\n");
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        return run(argc, argv);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "risnjak_model: %s\n", error.what());
        return 1;
    }
}
