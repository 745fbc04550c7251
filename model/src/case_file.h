// ============================================================================
// case_file.h : test case configuration reader
// ============================================================================
// One "key value..." per line, # starts a comment. Motion keys feed the
// generator, the model keys (threshold, fill_min, pad, expect, min_truth,
// max_beyond, max_mean_margin) the model.
#pragma once

#include <string>
#include <vector>

#include "plane.h"

namespace risnjak {

struct FlatRegion {
    int x, y, width, height, value;
};

struct PadSetting {
    int frame;
    int first_row;
};

// expect PAIR X Y WORD, where X and Y may be inclusive ranges A:B
struct Expectation {
    int pair, x_first, x_last, y_first, y_last;
    uint16_t word;
    int line;
};

struct CaseConfig {
    std::string path;

    // content and motion
    std::string motion = "pan";  // pan, shear, random
    uint64_t seed = 1;
    int width = 1280;
    int height = 800;
    int frames = 2;
    double dx = 0, dy = 0;                     // pan, random mean (pixels per frame)
    double dx_top = 0, dx_bottom = 0;          // shear, first and last row
    double dy_left = 0, dy_right = 0;          // shear, first and last column
    double amplitude_x = 0, amplitude_y = 0;   // random, peak
    double scale = 160;                        // random, field lattice (pixels)
    double grain = 1.7;                        // finest texture lattice (pixels)
    double noise = 0;                          // sensor noise, rms LSB
    std::vector<FlatRegion> flats;

    // model settings
    int threshold = 1;
    int fill_min = 2;
    double min_truth = -1;        // least truth match per pair, -1: not checked
    double max_beyond = -1;       // most match of true motion beyond the range, -1: not checked
    double max_mean_margin = -1;  // most mean margin of the checked words, -1: not checked
    std::vector<PadSetting> pads;
    std::vector<Expectation> expectations;
};

CaseConfig read_case(const std::string& path);

}  // namespace risnjak
