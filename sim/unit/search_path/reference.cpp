// ============================================================================
// reference.cpp : stimulus and expected checker stream for search_path
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <tuple>
#include <vector>

static const int kWidth = 1280;

struct Frame {
    bool missed;
    int number;
    int flags;
    int good_lines;
    int status;
    int gap;
    int shift_x;
    int shift_y;
    int abort;         // cycles after frame start at which the search domain is reset
    int fault_line;    // line whose read fails its check, -1 for none
    int hold[3];       // cycles that lines 0 to 2 may wait for line_ready
};

struct Scenario {
    int mode;          // 0 camera pace, 1 lines held until their trailer, 2 also until line_ready
    int line_period;
    int store_min;
    int store_max;
    int store_gap;     // percent of read cycles without a pixel
    std::vector<Frame> frames;
};

// ---------------------------------------------------------------------------
// scenarios
// ---------------------------------------------------------------------------

static Frame frame(int number, int flags, int good, int status, int gap, int sx, int sy)
{
    return Frame{false, number, flags, good, status, gap, sx, sy, -1, -1, {0, 0, 0}};
}

static Frame missed(int number, int status, int gap)
{
    return Frame{true, number, 0, 0, status, gap, 0, 0, -1, -1, {0, 0, 0}};
}

static bool make_scenario(const std::string &name, int lines, Scenario &s)
{
    s.mode = 0;
    s.line_period = 3600;
    s.store_min = 0;
    s.store_max = 1200;
    s.store_gap = 20;
    const int blank = 30000;
    if (name == "pace") {
        s.frames = {frame(4, 0x0C, lines, 0, 100, 0, 0),
                    frame(5, 0x04, lines, 0, blank, 3, 1),
                    frame(6, 0x04, lines, 0, blank, -4, 3),
                    frame(7, 0x00, lines, 0, blank, 9, -2)};
    } else if (name == "full") {
        s.frames = {frame(2, 0x0C, lines, 0, 100, 0, 0),
                    frame(3, 0x04, lines, 0, blank, 5, -2)};
    } else if (name == "burst") {
        s.mode = 1;
        s.store_min = 0;
        s.store_max = 0;
        s.store_gap = 0;
        s.frames = {frame(10, 0x0C, lines, 0, 100, 0, 0),
                    frame(11, 0x00, lines, 0, blank, -7, -3),
                    frame(12, 0x00, lines, 0, blank, 12, 4)};
    } else if (name == "pad") {
        s.frames = {frame(20, 0x00, lines, 0, 100, 0, 0),
                    frame(21, 0x00, lines / 2 + 1, 0x01, blank, 2, 2),
                    frame(22, 0x04, lines, 0, blank, -1, -1),
                    frame(23, 0x04, 2, 0x03, blank, 5, 0),
                    frame(24, 0x04, lines, 0, blank, 1, 0)};
    } else if (name == "missed") {
        s.frames = {frame(30, 0x00, lines, 0, 100, 0, 0),
                    missed(31, 0x04, 200),
                    missed(32, 0x01, 200),
                    frame(33, 0x0C, lines, 0, 20000, 6, -2),
                    missed(34, 0x04, 5000),
                    frame(35, 0x04, lines, 0, blank, -6, 2)};
    } else if (name == "shortgap") {
        s.store_max = 600;
        s.frames = {frame(40, 0x00, lines, 0, 100, 0, 0),
                    frame(41, 0x00, lines, 0, 9000, 1, 1),
                    frame(42, 0x00, lines, 0, 9000, 2, 2),
                    frame(43, 0x00, lines, 0, 9000, 3, -1)};
    } else if (name == "reset") {
        // frame 63 reads the bank of frame 60, which the reset did not touch
        Frame cut = frame(61, 0x00, lines, 0, blank, 2, 1);
        cut.abort = 20 + 6 * s.line_period + 1500;
        s.frames = {frame(60, 0x00, lines, 0, 100, 0, 0),
                    cut,
                    frame(63, 0x1C, lines, 0, 0, 4, -1),
                    frame(64, 0x0C, lines, 0, blank, 7, 2)};
    } else if (name == "fault") {
        // Line 0 of a paired frame fails its check, so every ROW record and
        // the FRAME_END of that frame carry the fault. Short gaps start each
        // frame before the frame ahead has its FRAME_END. Frame 70 is
        // UNPAIRED, so its failing line is not checked.
        s.store_max = 600;
        std::vector<Frame> list = {frame(70, 0x0C, lines, 0, 100, 0, 0),
                                   frame(71, 0x00, lines, 0, 9000, 1, 1),
                                   frame(72, 0x00, lines, 0, 9000, 2, 2),
                                   frame(73, 0x00, lines, 0, 9000, 3, -1),
                                   frame(74, 0x04, lines, 0, 9000, -2, 1),
                                   frame(75, 0x00, lines, 0, 9000, 1, 0)};
        list[0].fault_line = 0;
        list[1].fault_line = 0;
        list[3].fault_line = 0;
        s.frames = list;
    } else if (name == "boundary" || name == "boundary_padded" || name == "boundary_slow") {
        // Each line 0 follows the frame before's last line by one line
        // period (gap -1). Every read takes R from request to last pixel,
        // 16.3, 29.7 or 35.4 us (1,467, 2,673 or 3,186 cycles), and lines 0
        // to 2 may wait what the table of the specification's section 6.3
        // gives for that R: nothing, 0.2, 0.2 and 0 us, or 5.9, 5.9 and
        // 2.1 us. The slow case has one boundary only, because a 16-line
        // frame ends before the read backlog of a boundary has drained at
        // that R.
        const bool padded = name == "boundary_padded";
        const bool slow = name == "boundary_slow";
        const int read = slow ? 3186 : padded ? 2673 : 1467;
        s.mode = 2;
        s.store_min = read - kWidth;
        s.store_max = read - kWidth;
        s.store_gap = 0;
        s.frames = {frame(80, 0x0C, lines, 0, 100, 0, 0), frame(81, 0x04, lines, 0, -1, 3, 1)};
        if (!slow)
            s.frames.push_back(frame(82, 0x00, lines, 0, -1, -5, 2));
        for (size_t k = 1; k < s.frames.size(); k++) {
            if (padded) {
                s.frames[k].hold[0] = 18;
                s.frames[k].hold[1] = 18;
            } else if (slow) {
                s.frames[k].hold[0] = 531;
                s.frames[k].hold[1] = 531;
                s.frames[k].hold[2] = 189;
            }
        }
    } else if (name == "fast") {
        // camera faster than the row time, so the current stripe must overrun
        s.line_period = 3000;
        s.store_max = 0;
        s.store_gap = 0;
        s.frames = {frame(50, 0x00, lines, 0, 100, 0, 0),
                    frame(51, 0x00, lines, 0, blank, 1, 0)};
    } else {
        return false;
    }
    return true;
}

// ---------------------------------------------------------------------------
// luma: two textures moving apart, a flat patch and a coarse patch
// ---------------------------------------------------------------------------

struct Texture {
    int width, height;
    std::vector<int> value;
    int at(int x, int y) const
    {
        x = ((x % width) + width) % width;
        y = ((y % height) + height) % height;
        return value[y * width + x];
    }
};

static std::vector<int> make_luma(const Texture &t, const Frame &f, int lines)
{
    std::vector<int> luma(lines * kWidth, 0);
    for (int y = 0; y < lines; y++) {
        if (y >= f.good_lines)
            continue;
        for (int x = 0; x < kWidth; x++) {
            int v;
            if (x >= 300 && x < 360)
                v = 1234;
            else if (x < 640)
                v = t.at(x + f.shift_x, y + f.shift_y);
            else
                v = t.at(x - f.shift_x / 2, y - f.shift_y);
            if (x >= 900 && x < 1000)
                v = (v >> 10) << 10;
            luma[y * kWidth + x] = v;
        }
    }
    return luma;
}

// ---------------------------------------------------------------------------
// census and search
// ---------------------------------------------------------------------------

static std::vector<uint16_t> census(const std::vector<int> &luma, int lines)
{
    static const int offset[4] = {-3, -1, 1, 3};
    std::vector<uint16_t> out(lines * kWidth, 0);
    for (int y = 0; y < lines; y++) {
        for (int x = 0; x < kWidth; x++) {
            int centre = luma[y * kWidth + x];
            uint16_t d = 0;
            for (int i = 0; i < 4; i++) {
                for (int j = 0; j < 4; j++) {
                    int yy = y + offset[i];
                    int xx = x + offset[j];
                    if (yy < 0 || yy >= lines || xx < 0 || xx >= kWidth)
                        continue;
                    if (luma[yy * kWidth + xx] > centre)
                        d |= (uint16_t)(1u << (4 * i + j));
                }
            }
            out[y * kWidth + x] = d;
        }
    }
    return out;
}

struct Candidate {
    int dx, dy;
};

static std::vector<Candidate> ranked_candidates()
{
    std::vector<Candidate> list;
    for (int dy = -4; dy <= 4; dy++)
        for (int dx = -12; dx <= 12; dx++)
            list.push_back({dx, dy});
    auto key = [](const Candidate &c) {
        int m = std::abs(c.dx) + std::abs(c.dy);
        return std::make_tuple(m, std::abs(c.dy), c.dy, c.dx);
    };
    for (size_t a = 0; a < list.size(); a++)
        for (size_t b = a + 1; b < list.size(); b++)
            if (key(list[b]) < key(list[a]))
                std::swap(list[a], list[b]);
    return list;
}

// best vector for every reference pixel, searched over the candidate frame,
// with the match margin in bits 13:9
static std::vector<int> search(const std::vector<uint16_t> &ref, const std::vector<uint16_t> &cand,
                               int lines, const std::vector<Candidate> &ranked)
{
    std::vector<int> out(lines * kWidth, 0);
    for (int y = 0; y < lines; y++) {
        for (int x = 0; x < kWidth; x++) {
            uint16_t r = ref[y * kWidth + x];
            int best = 99, second = 99, vector = 0;
            for (const Candidate &c : ranked) {
                int xx = x + c.dx, yy = y + c.dy;
                if (xx < 0 || xx >= kWidth || yy < 0 || yy >= lines)
                    continue;
                int cost = __builtin_popcount((unsigned)(r ^ cand[yy * kWidth + xx]));
                if (cost < best) {
                    second = best;
                    best = cost;
                    vector = ((c.dy & 0xF) << 5) | (c.dx & 0x1F);
                } else if (cost < second) {
                    second = cost;
                }
            }
            int margin = second == 99 ? 16 : second - best;
            out[y * kWidth + x] = (margin << 9) | vector;
        }
    }
    return out;
}

// ---------------------------------------------------------------------------
// main
// ---------------------------------------------------------------------------

int main(int argc, char **argv)
{
    if (argc != 5) {
        std::fprintf(stderr, "usage: %s scenario lines seed outdir\n", argv[0]);
        return 2;
    }
    std::string name = argv[1];
    int lines = std::atoi(argv[2]);
    unsigned seed = (unsigned)std::strtoul(argv[3], nullptr, 0);
    std::string dir = argv[4];

    Scenario s;
    if (!make_scenario(name, lines, s)) {
        std::fprintf(stderr, "unknown scenario %s\n", name.c_str());
        return 2;
    }

    std::mt19937 random(seed);
    Texture t{1600, 256, {}};
    t.value.resize(t.width * t.height);
    for (int &v : t.value)
        v = (int)(random() % 4096);

    FILE *stim = std::fopen((dir + "/stim.txt").c_str(), "w");
    FILE *luma_file = std::fopen((dir + "/luma.hex").c_str(), "w");
    FILE *expect = std::fopen((dir + "/expected.txt").c_str(), "w");
    if (!stim || !luma_file || !expect) {
        std::fprintf(stderr, "cannot write to %s\n", dir.c_str());
        return 2;
    }

    std::fprintf(stim, "%d %d %d %d %d\n", s.mode, s.line_period, s.store_min, s.store_max, s.store_gap);

    std::vector<int> bank[2] = {std::vector<int>(lines * kWidth, 0), std::vector<int>(lines * kWidth, 0)};
    std::vector<Candidate> ranked = ranked_candidates();
    std::vector<uint64_t> stream;
    std::vector<bool> bank_known = {true, true};

    for (const Frame &f : s.frames) {
        if (f.missed) {
            std::fprintf(stim, "M %d %d %d\n", f.number, f.status, f.gap);
            // the link check presents the missed record's status with it
            stream.push_back((3ull << 34) | ((uint64_t)(f.number & 0xFFFF) << 16) | (1u << 8) | (f.status & 0xFF));
            continue;
        }
        std::fprintf(stim, "F %d %d %d %d %d %d %d %d %d %d\n", f.number, f.flags, f.good_lines, f.status, f.gap,
                     f.abort, f.fault_line, f.hold[0], f.hold[1], f.hold[2]);
        std::vector<int> current = make_luma(t, f, lines);
        for (int v : current)
            std::fprintf(luma_file, "%03x\n", v);

        if (f.abort >= 0) {
            // the reset drops everything captured so far and leaves this bank partly written
            stream.clear();
            bank_known[f.number & 1] = false;
            continue;
        }
        if (!bank_known[(f.number & 1) ^ 1]) {
            std::fprintf(stderr, "frame %d reads a bank cut by a reset\n", f.number);
            return 2;
        }
        const std::vector<int> &previous = bank[(f.number & 1) ^ 1];
        std::vector<uint16_t> census_cur = census(current, lines);
        std::vector<uint16_t> census_prev = census(previous, lines);
        std::vector<int> forward = search(census_prev, census_cur, lines, ranked);
        std::vector<int> backward = search(census_cur, census_prev, lines, ranked);

        if (f.fault_line > 0) {
            std::fprintf(stderr, "frame %d: only a failing line 0 reaches every row record\n", f.number);
            return 2;
        }
        const int fault = (f.fault_line == 0 && !(f.flags & 0x08)) ? 1 : 0;
        stream.push_back((2ull << 34) | ((uint64_t)(f.flags & 0xFF) << 16) | (f.number & 0xFFFF));
        for (int y = 0; y < lines; y++) {
            int pad = (y >= f.good_lines) ? 1 : 0;
            stream.push_back((1ull << 34) | ((uint64_t)fault << 11) | ((uint64_t)pad << 10) | (uint64_t)y);
            for (int x = 0; x < kWidth; x++)
                stream.push_back(((uint64_t)(forward[y * kWidth + x] >> 9) << 18)
                                 | ((uint64_t)(backward[y * kWidth + x] & 0x1FF) << 9)
                                 | (uint64_t)(forward[y * kWidth + x] & 0x1FF));
        }
        stream.push_back((3ull << 34) | ((uint64_t)(f.number & 0xFFFF) << 16) | (f.status & 0xFF)
                         | ((uint64_t)fault << 6));

        bank[f.number & 1] = current;
        bank_known[f.number & 1] = true;
    }
    for (uint64_t e : stream)
        std::fprintf(expect, "%09llx\n", (unsigned long long)e);
    std::fprintf(stim, "E\n");
    std::fclose(stim);
    std::fclose(luma_file);
    std::fclose(expect);
    std::printf("reference: %s, %d lines, %zu expected entries\n", name.c_str(), lines, stream.size());
    return 0;
}
