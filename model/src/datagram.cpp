// ============================================================================
// datagram.cpp : row and end-of-frame datagram payloads
// ============================================================================
#include "datagram.h"

#include <stdexcept>

#include "checker.h"

namespace risnjak {

namespace {

void put16(Payload& out, uint16_t value)
{
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

void put_header(Payload& out, uint8_t type, uint16_t frame_number, uint16_t row,
                uint16_t first_column, uint16_t count, uint8_t flags, uint8_t link_state)
{
    put16(out, kDatagramMagic);
    out.push_back(kDatagramVersion);
    out.push_back(type);
    put16(out, frame_number);
    put16(out, row);
    put16(out, first_column);
    put16(out, count);
    out.push_back(flags);
    out.push_back(link_state);
    put16(out, 0);
}

}  // namespace

Payload row_datagram(uint16_t frame_number, uint16_t row, uint16_t first_column,
                     const uint16_t* words, int count, uint8_t flags, uint8_t link_state)
{
    Payload out;
    out.reserve(kHeaderBytes + 2 * count);
    put_header(out, kTypeRow, frame_number, row, first_column, static_cast<uint16_t>(count),
               flags, link_state);
    for (int i = 0; i < count; ++i)
        put16(out, words[i]);
    return out;
}

Payload end_datagram(uint16_t frame_number, uint16_t rows_sent, uint8_t status,
                     uint8_t link_state, uint32_t valid_count)
{
    Payload out;
    out.reserve(kEndOfFrameBytes);
    put_header(out, kTypeEndOfFrame, frame_number, rows_sent, 0, 0, status, link_state);
    put16(out, static_cast<uint16_t>(valid_count >> 16));
    put16(out, static_cast<uint16_t>(valid_count));
    return out;
}

uint32_t valid_count(const VectorWords& words, int rows)
{
    if (rows < 0 || rows > words.height)
        throw std::invalid_argument("valid_count: rows outside the frame");

    uint32_t count = 0;
    for (int y = 0; y < rows; ++y) {
        for (int x = 0; x < words.width; ++x) {
            const int state = decode_word(words.at(x, y)).state;
            count += state == kChecked || state == kFilled;
        }
    }
    return count;
}

std::vector<Payload> frame_datagrams(const VectorWords& words, const FrameHeader& header)
{
    if (words.width % 2 != 0)
        throw std::invalid_argument("frame_datagrams: width must be even");

    const int rows = header.rows_sent < 0 ? words.height : header.rows_sent;
    if (rows > words.height)
        throw std::invalid_argument("frame_datagrams: more rows sent than the frame has");

    const int half = words.width / 2;
    std::vector<Payload> out;
    for (int y = 0; y < rows; ++y) {
        for (int first = 0; first < words.width; first += half) {
            out.push_back(row_datagram(header.frame_number, static_cast<uint16_t>(y),
                                       static_cast<uint16_t>(first), words.row(y) + first, half,
                                       header.start_flags, header.link_state));
        }
    }
    out.push_back(end_datagram(header.frame_number, static_cast<uint16_t>(rows),
                               header.final_status, header.link_state, valid_count(words, rows)));
    return out;
}

}  // namespace risnjak
