// ============================================================================
// test_score.cpp : case keys of the checks, truth and margin scores
// ============================================================================
#include <cstdio>
#include <fstream>
#include <stdexcept>
#include <string>
#include <unistd.h>

#include "case_file.h"
#include "checker.h"
#include "score.h"
#include "test_runner.h"

using namespace risnjak;

namespace {

std::string write_case(const std::string& text)
{
    static int count = 0;
    const std::string path = "/tmp/risnjak_score_" + std::to_string(getpid()) + "_" +
                             std::to_string(count++) + ".cfg";
    std::ofstream(path) << text;
    return path;
}

bool rejected(const std::string& text)
{
    const std::string path = write_case(text);
    bool thrown = false;
    try {
        read_case(path);
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    std::remove(path.c_str());
    return thrown;
}

}  // namespace

// ----------------------------------------------------------------------------
// Case keys
// ----------------------------------------------------------------------------
TEST(case_check_keys)
{
    const std::string plain = write_case("motion pan\ndx 13\n");
    const CaseConfig unset = read_case(plain);
    std::remove(plain.c_str());
    CHECK(unset.max_beyond < 0);
    CHECK(unset.max_mean_margin < 0);

    const std::string path = write_case("motion pan\ndx 13\nmax_beyond 0\nmax_mean_margin 1.0\n");
    const CaseConfig config = read_case(path);
    std::remove(path.c_str());
    CHECK(config.max_beyond == 0.0);
    CHECK(config.max_mean_margin == 1.0);

    CHECK(rejected("max_beyond 1.5\n"));
    CHECK(rejected("max_beyond -0.1\n"));
    CHECK(rejected("max_beyond\n"));
    CHECK(rejected("max_mean_margin 16.5\n"));
    CHECK(rejected("max_mean_margin 1.0 2.0\n"));
    CHECK(rejected("max_mean_margin x\n"));
}

// ----------------------------------------------------------------------------
// Truth score
// ----------------------------------------------------------------------------
// Six pixels, truth and output:
//   0 (3,1)   checked (3,1)    in range, matched
//   1 (3,1)   checked (5,1)    in range, checked wrong
//   2 (12,4)  filled (12,4)    in range, matched, not checked
//   3 (13,0)  checked (12,0)   beyond, not matched
//   4 (-8,-5) checked (-8,-5)  beyond, matched (a search that overran)
//   5 none    checked (1,1)    not counted
TEST(truth_score_in_range_and_beyond)
{
    VectorWords truth(6, 1);
    VectorWords words(6, 1);
    const int truth_xy[5][2] = {{3, 1}, {3, 1}, {12, 4}, {13, 0}, {-8, -5}};
    for (int i = 0; i < 5; ++i)
        truth.at(i, 0) = vector_word(truth_xy[i][0], truth_xy[i][1], kChecked, 0);
    words.at(0, 0) = vector_word(3, 1, kChecked, 2);
    words.at(1, 0) = vector_word(5, 1, kChecked, 0);
    words.at(2, 0) = vector_word(12, 4, kFilled, 3);
    words.at(3, 0) = vector_word(12, 0, kChecked, 1);
    words.at(4, 0) = vector_word(-8, -5, kChecked, 0);
    words.at(5, 0) = vector_word(1, 1, kChecked, 0);

    const TruthScore s = score_truth(words, truth);
    CHECK_EQ(s.truth_pixels, 3);
    CHECK_EQ(s.matched, 2);
    CHECK_EQ(s.checked, 2);
    CHECK_EQ(s.checked_wrong, 1);
    CHECK_EQ(s.beyond_pixels, 2);
    CHECK_EQ(s.beyond_matched, 1);

    bool thrown = false;
    try {
        score_truth(words, VectorWords(5, 1));
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
}

// ----------------------------------------------------------------------------
// Mean margin of the checked words
// ----------------------------------------------------------------------------
// Checked margins 0, 1, 5 give 2.0. The filled word of margin 9 and the
// invalid word are left out.
TEST(checked_margin_mean)
{
    VectorWords words(5, 1);
    words.at(0, 0) = vector_word(0, 0, kChecked, 0);
    words.at(1, 0) = vector_word(2, -1, kChecked, 1);
    words.at(2, 0) = vector_word(-12, 4, kChecked, 5);
    words.at(3, 0) = vector_word(1, 0, kFilled, 9);

    const MarginMean margin = checked_margin(words);
    CHECK_EQ(margin.words, 3);
    CHECK(margin.mean == 2.0);

    const MarginMean none = checked_margin(VectorWords(4, 2));
    CHECK_EQ(none.words, 0);
    CHECK(none.mean == 0.0);
}
