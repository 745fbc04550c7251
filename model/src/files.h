// ============================================================================
// files.h : sequence, vector and hex file formats
// ============================================================================
// Sequence file: four uint32 LE {"RSEQ", width, height, frames}, then each frame
// as width x height uint16 LE luma, row-major. Vector file: the same header with
// "RVEC" and the pair count, then each pair's uint16 LE vector words, row-major.
// Hex files hold one value per line and no header, for $readmemh.
#pragma once

#include <ostream>
#include <string>
#include <vector>

#include "datagram.h"
#include "plane.h"

namespace risnjak {

void write_sequence(const std::string& path, const std::vector<Luma>& frames);
std::vector<Luma> read_sequence(const std::string& path);

void write_vectors(const std::string& path, const std::vector<VectorWords>& pairs);
std::vector<VectorWords> read_vectors(const std::string& path);

// digits: 3 for luma, 4 for vector words, 2 for bytes
void write_hex(std::ostream& out, const uint16_t* values, std::size_t count, int digits);
void write_hex(std::ostream& out, const uint8_t* values, std::size_t count);

}  // namespace risnjak
