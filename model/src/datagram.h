// ============================================================================
// datagram.h : row and end-of-frame datagram payloads
// ============================================================================
#pragma once

#include <vector>

#include "plane.h"

namespace risnjak {

constexpr uint16_t kDatagramMagic = 0x5246;
constexpr uint8_t kDatagramVersion = 2;
constexpr uint8_t kTypeRow = 1;
constexpr uint8_t kTypeEndOfFrame = 2;
constexpr int kHeaderBytes = 16;
constexpr int kEndOfFrameBytes = 20;

// Frame status and flag bits
constexpr uint8_t kFlagError = 0x01;
constexpr uint8_t kFlagClockLost = 0x02;
constexpr uint8_t kFlagRecovering = 0x04;
constexpr uint8_t kFlagUnpaired = 0x08;
constexpr uint8_t kFlagAborted = 0x10;
constexpr uint8_t kFlagMissed = 0x20;

// Link state byte
constexpr uint8_t kLinkUp = 0;
constexpr uint8_t kLinkDiscard = 1;
constexpr uint8_t kLinkRecovering = 2;
constexpr uint8_t kLinkClockLost = 3;

using Payload = std::vector<uint8_t>;

struct FrameHeader {
    uint16_t frame_number = 0;
    uint8_t start_flags = 0;
    uint8_t final_status = 0;
    uint8_t link_state = kLinkUp;
    int rows_sent = -1;  // -1: every row of the frame
};

// Checked and filled words of rows 0 to rows - 1
uint32_t valid_count(const VectorWords& words, int rows);

// Big-endian payloads. A row datagram carries count words from first_column.
Payload row_datagram(uint16_t frame_number, uint16_t row, uint16_t first_column,
                     const uint16_t* words, int count, uint8_t flags, uint8_t link_state);
Payload end_datagram(uint16_t frame_number, uint16_t rows_sent, uint8_t status,
                     uint8_t link_state, uint32_t valid_count);

// Two row datagrams per row (halves of the width) for the first rows_sent rows,
// then the end-of-frame datagram with the valid count of those rows.
std::vector<Payload> frame_datagrams(const VectorWords& words, const FrameHeader& header);

}  // namespace risnjak
