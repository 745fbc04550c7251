// ============================================================================
// generate.cpp : test frame sequence generator (risnjak_gen)
// ============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "case_file.h"
#include "checker.h"
#include "files.h"
#include "search.h"

using namespace risnjak;

namespace {

// ---------------------------------------------------------------------------
// Hashing and value noise
// ---------------------------------------------------------------------------

uint64_t mix(uint64_t z)
{
    z += 0x9e3779b97f4a7c15ull;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

uint64_t hash4(uint64_t a, uint64_t b, uint64_t c, uint64_t d)
{
    return mix(mix(mix(mix(a) ^ b) ^ c) ^ d);
}

double unit(uint64_t h)
{
    return static_cast<double>(h >> 11) * (1.0 / 9007199254740992.0);
}

double fade(double t)
{
    return t * t * t * (t * (t * 6 - 15) + 10);
}

// Smooth noise in [0, 1) on a lattice of the given spacing.
double value_noise(uint64_t seed, uint64_t layer, double spacing, double u, double v)
{
    const double su = u / spacing;
    const double sv = v / spacing;
    const double fu = std::floor(su);
    const double fv = std::floor(sv);
    const int64_t iu = static_cast<int64_t>(fu);
    const int64_t iv = static_cast<int64_t>(fv);
    const double tu = fade(su - fu);
    const double tv = fade(sv - fv);

    auto corner = [&](int64_t a, int64_t b) {
        return unit(hash4(seed, layer, static_cast<uint64_t>(a), static_cast<uint64_t>(b)));
    };
    const double top = corner(iu, iv) + (corner(iu + 1, iv) - corner(iu, iv)) * tu;
    const double bottom = corner(iu, iv + 1) + (corner(iu + 1, iv + 1) - corner(iu, iv + 1)) * tu;
    return top + (bottom - top) * tv;
}

// ---------------------------------------------------------------------------
// Texture
// ---------------------------------------------------------------------------

struct Octave {
    double spacing;  // in units of the grain
    double weight;
};

// Fine octaves give the census its detail, coarse ones the shading.
const Octave kOctaves[] = {
    {1.0, 0.26}, {1.8, 0.22}, {3.4, 0.16}, {6.6, 0.12}, {22.0, 0.12}, {80.0, 0.12},
};

double texture(uint64_t seed, double grain, double u, double v)
{
    double sum = 0;
    uint64_t layer = 0;
    for (const Octave& octave : kOctaves)
        sum += octave.weight * value_noise(seed, ++layer, octave.spacing * grain, u, v);
    return sum;
}

uint16_t to_luma(double t)
{
    const double value = std::round(150.0 + 3800.0 * t);
    return static_cast<uint16_t>(std::clamp(value, 0.0, 4095.0));
}

// ---------------------------------------------------------------------------
// Motion: frame k shows texture point q - U_k(q) at pixel q
// ---------------------------------------------------------------------------

struct Motion {
    const CaseConfig& config;

    void step(int k, double x, double y, double& ux, double& uy) const
    {
        const CaseConfig& c = config;
        if (c.motion == "pan") {
            ux = c.dx;
            uy = c.dy;
        } else if (c.motion == "shear") {
            ux = c.dx_top + (c.dx_bottom - c.dx_top) * y / std::max(c.height - 1, 1);
            uy = c.dy_left + (c.dy_right - c.dy_left) * x / std::max(c.width - 1, 1);
        } else {
            const uint64_t layer = 1000 + 2 * static_cast<uint64_t>(k);
            ux = c.dx + c.amplitude_x * (2 * value_noise(c.seed, layer, c.scale, x, y) - 1);
            uy = c.dy + c.amplitude_y * (2 * value_noise(c.seed, layer + 1, c.scale, x, y) - 1);
        }
    }

    // cumulative displacement of frame k
    void total(int k, double x, double y, double& ux, double& uy) const
    {
        ux = 0;
        uy = 0;
        if (config.motion != "random") {
            step(0, x, y, ux, uy);
            ux *= k;
            uy *= k;
            return;
        }
        for (int j = 0; j < k; ++j) {
            double sx, sy;
            step(j, x, y, sx, sy);
            ux += sx;
            uy += sy;
        }
    }
};

bool near_flat(const CaseConfig& config, int x, int y, int guard)
{
    for (const FlatRegion& flat : config.flats)
        if (x >= flat.x - guard && x < flat.x + flat.width + guard && y >= flat.y - guard &&
            y < flat.y + flat.height + guard)
            return true;
    return false;
}

Luma make_frame(const CaseConfig& config, const Motion& motion, int k)
{
    Luma frame(config.width, config.height);

#pragma omp parallel for schedule(static)
    for (int y = 0; y < config.height; ++y) {
        for (int x = 0; x < config.width; ++x) {
            double ux, uy;
            motion.total(k, x, y, ux, uy);
            double t = texture(config.seed, config.grain, x - ux, y - uy);

            if (config.noise > 0) {
                const uint64_t h = hash4(config.seed ^ 0x5eed, static_cast<uint64_t>(k), static_cast<uint64_t>(x),
                                         static_cast<uint64_t>(y));
                const double r1 = std::max(unit(h), 1e-12);
                const double r2 = unit(mix(h));
                const double gauss = std::sqrt(-2 * std::log(r1)) * std::cos(6.283185307179586 * r2);
                t += config.noise * gauss / 3800.0;
            }
            frame.at(x, y) = to_luma(t);
        }
    }

    for (const FlatRegion& flat : config.flats)
        for (int y = flat.y; y < flat.y + flat.height; ++y)
            for (int x = flat.x; x < flat.x + flat.width; ++x)
                frame.at(x, y) = static_cast<uint16_t>(flat.value);
    return frame;
}

// ---------------------------------------------------------------------------
// True forward motion, rounded to whole pixels
// ---------------------------------------------------------------------------

struct TruthStats {
    double dx_low = 1e9, dx_high = -1e9, dy_low = 1e9, dy_high = -1e9;
    long outside = 0;
    long pixels = 0;
};

VectorWords make_truth(const CaseConfig& config, const Motion& motion, int k, TruthStats& stats)
{
    VectorWords truth(config.width, config.height);
    const int guard = 3;

    for (int y = 0; y < config.height; ++y) {
        for (int x = 0; x < config.width; ++x) {
            double ux, uy;
            motion.total(k, x, y, ux, uy);
            const double source_x = x - ux;
            const double source_y = y - uy;

            // q' - U_{k+1}(q') = q - U_k(q), solved by fixed-point iteration
            double px = x, py = y;
            for (int i = 0; i < 8; ++i) {
                double nx, ny;
                motion.total(k + 1, px, py, nx, ny);
                px = source_x + nx;
                py = source_y + ny;
            }
            const double vx = px - x;
            const double vy = py - y;
            stats.dx_low = std::min(stats.dx_low, vx);
            stats.dx_high = std::max(stats.dx_high, vx);
            stats.dy_low = std::min(stats.dy_low, vy);
            stats.dy_high = std::max(stats.dy_high, vy);
            ++stats.pixels;

            const long rx = std::lround(vx);
            const long ry = std::lround(vy);
            if (std::labs(rx) > kRangeX || std::labs(ry) > kRangeY)
                ++stats.outside;

            // Motion beyond the search range is kept where the word's fields
            // hold it, so that a case can check that no vector matches it.
            const bool fits = rx >= -16 && rx <= 15 && ry >= -8 && ry <= 7;
            if (!fits || !truth.inside(static_cast<int>(x + rx), static_cast<int>(y + ry)))
                continue;
            if (near_flat(config, x, y, guard) ||
                near_flat(config, static_cast<int>(x + rx), static_cast<int>(y + ry), guard))
                continue;
            truth.at(x, y) = vector_word(static_cast<int>(rx), static_cast<int>(ry), kChecked, 0);
        }
    }
    return truth;
}

// ---------------------------------------------------------------------------
// Command line
// ---------------------------------------------------------------------------

long long parse_int(const std::string& text, const std::string& option)
{
    std::size_t used = 0;
    long long value = 0;
    try {
        value = std::stoll(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(option + ": not an integer: '" + text + "'");
    return value;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: risnjak_gen CASE -o SEQUENCE [options]\n"
                 "  -o FILE          sequence file\n"
                 "  --truth FILE     rounded true forward motion per pair (vector file)\n"
                 "  --hex FILE       luma of every frame, one value per line\n"
                 "  --frames N       override the frame count\n"
                 "  --height H       override the frame height\n"
                 "  --seed S         override the seed\n");
}

int run(int argc, char** argv)
{
    std::string case_path, output, truth_path, hex_path;
    int frames = -1, height = -1;
    long long seed = -1;

    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error(arg + " needs a value");
            return argv[++i];
        };
        if (arg == "-o") output = value();
        else if (arg == "--truth") truth_path = value();
        else if (arg == "--hex") hex_path = value();
        else if (arg == "--frames") frames = static_cast<int>(parse_int(value(), arg));
        else if (arg == "--height") height = static_cast<int>(parse_int(value(), arg));
        else if (arg == "--seed") seed = parse_int(value(), arg);
        else if (arg == "-h" || arg == "--help") { usage(); return 0; }
        else if (!arg.empty() && arg[0] == '-') throw std::runtime_error("unknown option " + arg);
        else if (case_path.empty()) case_path = arg;
        else throw std::runtime_error("more than one case file");
    }
    if (case_path.empty() || output.empty()) {
        usage();
        return 2;
    }

    CaseConfig config = read_case(case_path);
    if (frames != -1) {
        if (frames < 2)
            throw std::runtime_error("--frames must be at least 2");
        config.frames = frames;
    }
    if (height != -1) {
        if (height < 9 || height > 1024)
            throw std::runtime_error("--height must be in 9..1024");
        config.height = height;
    }
    if (seed < -1)
        throw std::runtime_error("--seed must not be negative");
    if (seed >= 0)
        config.seed = static_cast<uint64_t>(seed);

    const Motion motion{config};
    std::vector<Luma> sequence;
    for (int k = 0; k < config.frames; ++k)
        sequence.push_back(make_frame(config, motion, k));
    write_sequence(output, sequence);

    if (!hex_path.empty()) {
        std::ofstream hex(hex_path);
        for (const Luma& frame : sequence)
            write_hex(hex, frame.data.data(), frame.data.size(), 3);
        if (!hex)
            throw std::runtime_error(hex_path + ": write failed");
    }

    std::printf("%s: %s %dx%d, %d frames, seed %llu -> %s\n", case_path.c_str(), config.motion.c_str(),
                config.width, config.height, config.frames, static_cast<unsigned long long>(config.seed),
                output.c_str());

    if (!truth_path.empty()) {
        std::vector<VectorWords> truth;
        TruthStats stats;
        for (int k = 0; k + 1 < config.frames; ++k)
            truth.push_back(make_truth(config, motion, k, stats));
        write_vectors(truth_path, truth);
        std::printf("true motion dx %.2f..%.2f dy %.2f..%.2f, outside the search range %.4f\n",
                    stats.dx_low, stats.dx_high, stats.dy_low, stats.dy_high,
                    static_cast<double>(stats.outside) / static_cast<double>(stats.pixels));
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        return run(argc, argv);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "risnjak_gen: %s\n", error.what());
        return 1;
    }
}
