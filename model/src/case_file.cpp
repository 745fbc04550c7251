// ============================================================================
// case_file.cpp : test case configuration reader
// ============================================================================
#include "case_file.h"

#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

namespace risnjak {

namespace {

struct Reader {
    std::string path;
    int line_number = 0;

    [[noreturn]] void fail(const std::string& message) const
    {
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + message);
    }

    std::vector<std::string> fields(std::istringstream& in, std::size_t count, const std::string& key) const
    {
        std::vector<std::string> out;
        std::string word;
        while (in >> word)
            out.push_back(word);
        if (out.size() != count)
            fail(key + " takes " + std::to_string(count) + " value(s)");
        return out;
    }

    long long integer(const std::string& text) const
    {
        std::size_t used = 0;
        long long value = 0;
        try {
            value = std::stoll(text, &used, 0);
        } catch (const std::exception&) {
            fail("not an integer: " + text);
        }
        if (used != text.size())
            fail("not an integer: " + text);
        return value;
    }

    double real(const std::string& text) const
    {
        std::size_t used = 0;
        double value = 0;
        try {
            value = std::stod(text, &used);
        } catch (const std::exception&) {
            fail("not a number: " + text);
        }
        if (used != text.size())
            fail("not a number: " + text);
        return value;
    }

    std::pair<int, int> span(const std::string& text, long long low, long long high) const
    {
        const std::size_t colon = text.find(':');
        if (colon == std::string::npos) {
            const int value = ranged(text, low, high);
            return {value, value};
        }
        const int first = ranged(text.substr(0, colon), low, high);
        const int last = ranged(text.substr(colon + 1), low, high);
        if (last < first)
            fail("empty range " + text);
        return {first, last};
    }

    int ranged(const std::string& text, long long low, long long high) const
    {
        const long long value = integer(text);
        if (value < low || value > high)
            fail(text + " outside " + std::to_string(low) + ".." + std::to_string(high));
        return static_cast<int>(value);
    }
};

// keys each motion accepts besides the common ones
const std::set<std::string>& motion_keys(const std::string& motion)
{
    static const std::set<std::string> pan = {"dx", "dy"};
    static const std::set<std::string> shear = {"dx_top", "dx_bottom", "dy_left", "dy_right"};
    static const std::set<std::string> random = {"dx", "dy", "amplitude_x", "amplitude_y", "scale"};
    if (motion == "pan")
        return pan;
    if (motion == "shear")
        return shear;
    return random;
}

}  // namespace

CaseConfig read_case(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot open");

    static const std::set<std::string> motion_only = {"dx", "dy", "dx_top", "dx_bottom", "dy_left",
                                                      "dy_right", "amplitude_x", "amplitude_y", "scale"};
    CaseConfig config;
    config.path = path;
    Reader reader{path};
    std::vector<std::pair<std::string, int>> motion_used;
    std::string text;

    while (std::getline(in, text)) {
        ++reader.line_number;
        const std::size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream line(text);
        std::string key;
        if (!(line >> key))
            continue;

        if (motion_only.count(key)) {
            const double value = reader.real(reader.fields(line, 1, key)[0]);
            motion_used.emplace_back(key, reader.line_number);
            if (key == "dx") config.dx = value;
            else if (key == "dy") config.dy = value;
            else if (key == "dx_top") config.dx_top = value;
            else if (key == "dx_bottom") config.dx_bottom = value;
            else if (key == "dy_left") config.dy_left = value;
            else if (key == "dy_right") config.dy_right = value;
            else if (key == "amplitude_x") config.amplitude_x = value;
            else if (key == "amplitude_y") config.amplitude_y = value;
            else config.scale = value;
        } else if (key == "motion") {
            config.motion = reader.fields(line, 1, key)[0];
            if (config.motion != "pan" && config.motion != "shear" && config.motion != "random")
                reader.fail("motion must be pan, shear or random");
        } else if (key == "seed") {
            config.seed = static_cast<uint64_t>(reader.integer(reader.fields(line, 1, key)[0]));
        } else if (key == "width") {
            config.width = reader.ranged(reader.fields(line, 1, key)[0], 1, 65536);
        } else if (key == "height") {
            config.height = reader.ranged(reader.fields(line, 1, key)[0], 9, 1024);
        } else if (key == "frames") {
            config.frames = reader.ranged(reader.fields(line, 1, key)[0], 2, 10000);
        } else if (key == "noise") {
            config.noise = reader.real(reader.fields(line, 1, key)[0]);
            if (config.noise < 0)
                reader.fail("noise must not be negative");
        } else if (key == "grain") {
            config.grain = reader.real(reader.fields(line, 1, key)[0]);
            if (config.grain < 0.5 || config.grain > 64)
                reader.fail("grain outside 0.5..64");
        } else if (key == "flat") {
            const auto v = reader.fields(line, 5, key);
            config.flats.push_back({reader.ranged(v[0], 0, 65535), reader.ranged(v[1], 0, 65535),
                                    reader.ranged(v[2], 1, 65536), reader.ranged(v[3], 1, 65536),
                                    reader.ranged(v[4], 0, 4095)});
        } else if (key == "threshold") {
            config.threshold = reader.ranged(reader.fields(line, 1, key)[0], 0, 15);
        } else if (key == "fill_min") {
            config.fill_min = reader.ranged(reader.fields(line, 1, key)[0], 0, 15);
        } else if (key == "min_truth") {
            config.min_truth = reader.real(reader.fields(line, 1, key)[0]);
            if (config.min_truth < 0 || config.min_truth > 1)
                reader.fail("min_truth outside 0..1");
        } else if (key == "max_beyond") {
            config.max_beyond = reader.real(reader.fields(line, 1, key)[0]);
            if (config.max_beyond < 0 || config.max_beyond > 1)
                reader.fail("max_beyond outside 0..1");
        } else if (key == "max_mean_margin") {
            config.max_mean_margin = reader.real(reader.fields(line, 1, key)[0]);
            if (config.max_mean_margin < 0 || config.max_mean_margin > 16)
                reader.fail("max_mean_margin outside 0..16");
        } else if (key == "pad") {
            const auto v = reader.fields(line, 2, key);
            config.pads.push_back({reader.ranged(v[0], 0, 9999), reader.ranged(v[1], 0, 1024)});
        } else if (key == "expect") {
            const auto v = reader.fields(line, 4, key);
            const auto columns = reader.span(v[1], 0, 65535);
            const auto rows = reader.span(v[2], 0, 1023);
            config.expectations.push_back({reader.ranged(v[0], 0, 9999), columns.first, columns.second,
                                           rows.first, rows.second,
                                           static_cast<uint16_t>(reader.ranged(v[3], 0, 0xffff)),
                                           reader.line_number});
        } else {
            reader.fail("unknown key " + key);
        }
    }

    // motion keys are checked once the motion is known, whatever the line order
    for (const auto& [key, line_number] : motion_used) {
        if (!motion_keys(config.motion).count(key)) {
            reader.line_number = line_number;
            reader.fail(key + " does not apply to motion " + config.motion);
        }
    }
    if (config.scale <= 0)
        throw std::runtime_error(path + ": scale must be positive");
    for (const FlatRegion& flat : config.flats) {
        if (flat.x + flat.width > config.width || flat.y + flat.height > config.height)
            throw std::runtime_error(path + ": flat region outside the frame");
    }
    for (const PadSetting& pad : config.pads) {
        if (pad.frame >= config.frames)
            throw std::runtime_error(path + ": pad frame beyond the last frame");
    }
    for (const Expectation& expect : config.expectations) {
        if (expect.pair >= config.frames - 1 || expect.x_last >= config.width || expect.y_last >= config.height)
            throw std::runtime_error(path + ":" + std::to_string(expect.line) + ": expectation outside the case");
    }
    return config;
}

}  // namespace risnjak
