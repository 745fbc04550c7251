// ============================================================================
// test_datagram.cpp : row and end-of-frame payload bytes
// ============================================================================
#include <vector>

#include "datagram.h"
#include "flow.h"
#include "test_runner.h"

using namespace risnjak;

// ----------------------------------------------------------------------------
// Row datagram
// ----------------------------------------------------------------------------
// Frame 0x1234, row 0x0056, first column 640, flags 0x0C, link state 2,
// words 0xA500 + i. Header bytes by hand:
//   52 46 | 02 | 01 | 12 34 | 00 56 | 02 80 | 02 80 | 0C | 02 | 00 00
// then word i big-endian at 16 + 2i.
TEST(datagram_row_bytes)
{
    std::vector<uint16_t> words(640);
    for (int i = 0; i < 640; ++i)
        words[i] = static_cast<uint16_t>(0xA500 + i);
    const Payload payload = row_datagram(0x1234, 0x0056, 640, words.data(), 640, 0x0C, 2);

    const uint8_t header[16] = {0x52, 0x46, 0x02, 0x01, 0x12, 0x34, 0x00, 0x56,
                                0x02, 0x80, 0x02, 0x80, 0x0C, 0x02, 0x00, 0x00};
    CHECK_EQ(static_cast<int>(payload.size()), 1296);
    for (int i = 0; i < 16 && i < static_cast<int>(payload.size()); ++i)
        CHECK_EQ(payload[i], header[i]);
    for (int i = 0; i < 640 && 17 + 2 * i < static_cast<int>(payload.size()); ++i) {
        CHECK_EQ(payload[16 + 2 * i], (0xA500 + i) >> 8);
        CHECK_EQ(payload[17 + 2 * i], (0xA500 + i) & 0xFF);
    }
    // word 639 = 0xA77F at bytes 1294, 1295
    CHECK_EQ(payload[1294], 0xA7);
    CHECK_EQ(payload[1295], 0x7F);
}

// ----------------------------------------------------------------------------
// End-of-frame datagram
// ----------------------------------------------------------------------------
// Frame 0xBEEF, rows sent 800 (0x0320), status 0x21, link state 3,
// valid count 0x00012345:
//   52 46 02 02 BE EF 03 20 00 00 00 00 21 03 00 00 00 01 23 45
TEST(datagram_end_of_frame_bytes)
{
    const Payload payload = end_datagram(0xBEEF, 800, 0x21, 3, 0x00012345);
    const uint8_t expected[20] = {0x52, 0x46, 0x02, 0x02, 0xBE, 0xEF, 0x03, 0x20, 0x00, 0x00,
                                  0x00, 0x00, 0x21, 0x03, 0x00, 0x00, 0x00, 0x01, 0x23, 0x45};
    CHECK_EQ(static_cast<int>(payload.size()), 20);
    for (int i = 0; i < 20 && i < static_cast<int>(payload.size()); ++i)
        CHECK_EQ(payload[i], expected[i]);
}

// ----------------------------------------------------------------------------
// Frame sequence
// ----------------------------------------------------------------------------
// 1280x3 words, word (x, y) = y << 12 | x. Full frame: rows 0..2, each at
// columns 0 then 640, then the end datagram with rows sent 3. Aborted after
// one row: two row datagrams and rows sent 1.
TEST(datagram_frame_sequence)
{
    VectorWords words(1280, 3);
    for (int y = 0; y < 3; ++y)
        for (int x = 0; x < 1280; ++x)
            words.at(x, y) = static_cast<uint16_t>(y << 12 | x);

    FrameHeader header;
    header.frame_number = 7;
    header.start_flags = 0x08;
    header.final_status = 0x09;
    header.link_state = 0;
    std::vector<Payload> out = frame_datagrams(words, header);
    CHECK_EQ(static_cast<int>(out.size()), 7);
    for (int k = 0; k < 6 && k < static_cast<int>(out.size()); ++k) {
        const Payload& p = out[k];
        const int row = k / 2;
        const int first = (k % 2) * 640;
        CHECK_EQ(static_cast<int>(p.size()), 1296);
        CHECK_EQ(p[2], 2);
        CHECK_EQ(p[3], 1);
        CHECK_EQ(p[4] << 8 | p[5], 7);
        CHECK_EQ(p[6] << 8 | p[7], row);
        CHECK_EQ(p[8] << 8 | p[9], first);
        CHECK_EQ(p[10] << 8 | p[11], 640);
        CHECK_EQ(p[12], 0x08);
        // first and last word of the half row
        CHECK_EQ(p[16] << 8 | p[17], row << 12 | first);
        CHECK_EQ(p[1294] << 8 | p[1295], row << 12 | (first + 639));
    }
    if (out.size() == 7) {
        const Payload& end = out[6];
        CHECK_EQ(static_cast<int>(end.size()), 20);
        CHECK_EQ(end[3], 2);
        CHECK_EQ(end[6] << 8 | end[7], 3);
        CHECK_EQ(end[12], 0x09);
    }

    header.rows_sent = 1;
    header.final_status = 0x10;
    out = frame_datagrams(words, header);
    CHECK_EQ(static_cast<int>(out.size()), 3);
    if (out.size() == 3) {
        CHECK_EQ(out[2][7], 1);
        CHECK_EQ(out[2][12], 0x10);
    }
}

// ----------------------------------------------------------------------------
// Valid-pixel count
// ----------------------------------------------------------------------------
namespace {

const uint16_t kCountWords[4][8] = {
    {0x0200, 0x0000, 0x0421, 0x8200, 0x0600, 0x6BE2, 0x0000, 0x6DE2},
    {0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000},
    {0x5C5D, 0x5A5D, 0x0000, 0x0000, 0x0394, 0x048C, 0x0000, 0x0000},
    {0x0200, 0x0200, 0x8200, 0x0200, 0x0200, 0x0200, 0x0200, 0x0200},
};

VectorWords count_words()
{
    VectorWords words(8, 4);
    for (int y = 0; y < 4; ++y)
        for (int x = 0; x < 8; ++x)
            words.at(x, y) = kCountWords[y][x];
    return words;
}

uint32_t count_field(const Payload& payload)
{
    return static_cast<uint32_t>(payload[16]) << 24 | payload[17] << 16 | payload[18] << 8 | payload[19];
}

}  // namespace

TEST(valid_count_rows_sent)
{
    struct Case { int rows_sent, datagrams; uint32_t count; };
    const Case cases[] = {
        {-1, 9, 17},
        { 4, 9, 17},
        { 3, 7,  9},
        { 2, 5,  5},
        { 1, 3,  5},
        { 0, 1,  0},
    };
    const VectorWords words = count_words();
    for (const Case& c : cases) {
        FrameHeader header;
        header.rows_sent = c.rows_sent;
        const std::vector<Payload> out = frame_datagrams(words, header);
        CHECK_EQ(static_cast<int>(out.size()), c.datagrams);
        if (c.rows_sent >= 0)
            CHECK_EQ(valid_count(words, c.rows_sent), c.count);
        if (out.empty() || out.back().size() != 20)
            continue;
        CHECK_EQ(out.back()[3], 2);
        CHECK_EQ(count_field(out.back()), c.count);
    }
}

// Clean frame 0x0102 of the words above, and a MISSED period 0x0007 in
// discard
TEST(valid_count_end_of_frame_bytes)
{
    struct Case {
        uint16_t frame_number;
        int rows_sent;
        uint8_t status, link_state;
        uint8_t bytes[20];
    };
    const Case cases[] = {
        {0x0102, -1, 0x00, 0, {0x52, 0x46, 0x02, 0x02, 0x01, 0x02, 0x00, 0x04, 0x00, 0x00,
                               0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x11}},
        {0x0007,  0, 0x20, 1, {0x52, 0x46, 0x02, 0x02, 0x00, 0x07, 0x00, 0x00, 0x00, 0x00,
                               0x00, 0x00, 0x20, 0x01, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00}},
    };
    const VectorWords words = count_words();
    for (const Case& c : cases) {
        FrameHeader header;
        header.frame_number = c.frame_number;
        header.rows_sent = c.rows_sent;
        header.start_flags = c.status;
        header.final_status = c.status;
        header.link_state = c.link_state;
        const std::vector<Payload> out = frame_datagrams(words, header);
        const Payload& end = out.back();
        CHECK_EQ(static_cast<int>(end.size()), 20);
        for (int i = 0; i < 20 && i < static_cast<int>(end.size()); ++i)
            CHECK_EQ(end[i], c.bytes[i]);
    }

    const Payload full = end_datagram(0x0001, 800, 0x00, 0, 1024000);
    const uint8_t count_bytes[4] = {0x00, 0x0F, 0xA0, 0x00};
    for (int i = 0; i < 4; ++i)
        CHECK_EQ(full[16 + i], count_bytes[i]);
}

// Flat luma 0x800, frame 1 padded from row 7 of 12: every descriptor above the
// pad rows is 0x0000, so rows 0 to 6 match at (0,0) and are checked, and the
// pad rows add nothing.
TEST(valid_count_pad_rows)
{
    struct Case { int first_pad_row; uint32_t count; uint16_t last_word; };
    const Case cases[] = {
        {kNoPad, 192, 0x0200},
        {7,      112, 0x0000},
        {0,        0, 0x0000},
    };
    const Luma frame(16, 12, 0x800);
    for (const Case& c : cases) {
        FlowOptions options;
        options.first_pad_row = c.first_pad_row;
        const PairResult result = run_pair(frame, frame, options);
        CHECK_EQ(result.words.at(0, 0), c.count ? 0x0200u : 0x0000u);
        CHECK_EQ(result.words.at(15, 11), c.last_word);
        CHECK_EQ(result.stats.checked + result.stats.filled, static_cast<long>(c.count));

        FrameHeader header;
        const std::vector<Payload> out = frame_datagrams(result.words, header);
        CHECK_EQ(static_cast<int>(out.size()), 25);
        CHECK_EQ(out.back()[7], 12);
        CHECK_EQ(count_field(out.back()), c.count);
    }
}
