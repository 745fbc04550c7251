// ============================================================================
// files.cpp : sequence, vector and hex file formats
// ============================================================================
#include "files.h"

#include <cstdio>
#include <cstring>
#include <fstream>
#include <stdexcept>

namespace risnjak {

namespace {

constexpr std::size_t kHeaderSize = 16;

void put32(uint8_t* out, uint32_t value)
{
    for (int i = 0; i < 4; ++i)
        out[i] = static_cast<uint8_t>(value >> (8 * i));
}

uint32_t get32(const uint8_t* in)
{
    return uint32_t(in[0]) | uint32_t(in[1]) << 8 | uint32_t(in[2]) << 16 | uint32_t(in[3]) << 24;
}

void write_planes(const std::string& path, const char* magic, const std::vector<Plane<uint16_t>>& planes)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        throw std::runtime_error(path + ": cannot open for writing");

    uint8_t header[kHeaderSize];
    std::memcpy(header, magic, 4);
    put32(header + 4, planes.empty() ? 0 : planes[0].width);
    put32(header + 8, planes.empty() ? 0 : planes[0].height);
    put32(header + 12, static_cast<uint32_t>(planes.size()));
    out.write(reinterpret_cast<const char*>(header), kHeaderSize);

    std::vector<uint8_t> bytes;
    for (const auto& plane : planes) {
        if (plane.width != planes[0].width || plane.height != planes[0].height)
            throw std::runtime_error(path + ": planes of different sizes");
        bytes.resize(plane.data.size() * 2);
        for (std::size_t i = 0; i < plane.data.size(); ++i) {
            bytes[2 * i] = static_cast<uint8_t>(plane.data[i]);
            bytes[2 * i + 1] = static_cast<uint8_t>(plane.data[i] >> 8);
        }
        out.write(reinterpret_cast<const char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
    }
    if (!out)
        throw std::runtime_error(path + ": write failed");
}

std::vector<Plane<uint16_t>> read_planes(const std::string& path, const char* magic)
{
    std::ifstream in(path, std::ios::binary);
    if (!in)
        throw std::runtime_error(path + ": cannot open");

    uint8_t header[kHeaderSize];
    in.read(reinterpret_cast<char*>(header), kHeaderSize);
    if (in.gcount() != static_cast<std::streamsize>(kHeaderSize) || std::memcmp(header, magic, 4) != 0)
        throw std::runtime_error(path + ": not a " + std::string(magic, 4) + " file");

    const uint32_t width = get32(header + 4);
    const uint32_t height = get32(header + 8);
    const uint32_t count = get32(header + 12);
    if (width == 0 || height == 0 || width > 65536 || height > 65536 || count > 100000)
        throw std::runtime_error(path + ": implausible header");

    std::vector<Plane<uint16_t>> planes;
    std::vector<uint8_t> bytes(std::size_t(width) * height * 2);
    for (uint32_t k = 0; k < count; ++k) {
        in.read(reinterpret_cast<char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
        if (in.gcount() != static_cast<std::streamsize>(bytes.size()))
            throw std::runtime_error(path + ": truncated at plane " + std::to_string(k));
        Plane<uint16_t> plane(static_cast<int>(width), static_cast<int>(height));
        for (std::size_t i = 0; i < plane.data.size(); ++i)
            plane.data[i] = static_cast<uint16_t>(bytes[2 * i] | bytes[2 * i + 1] << 8);
        planes.push_back(std::move(plane));
    }
    if (in.peek() != std::ifstream::traits_type::eof())
        throw std::runtime_error(path + ": data after the last plane");
    return planes;
}

}  // namespace

void write_sequence(const std::string& path, const std::vector<Luma>& frames)
{
    write_planes(path, "RSEQ", frames);
}

std::vector<Luma> read_sequence(const std::string& path)
{
    std::vector<Luma> frames = read_planes(path, "RSEQ");
    for (const Luma& frame : frames)
        for (uint16_t value : frame.data)
            if (value > 0xfff)
                throw std::runtime_error(path + ": luma above 12 bits");
    return frames;
}

void write_vectors(const std::string& path, const std::vector<VectorWords>& pairs)
{
    write_planes(path, "RVEC", pairs);
}

std::vector<VectorWords> read_vectors(const std::string& path)
{
    return read_planes(path, "RVEC");
}

void write_hex(std::ostream& out, const uint16_t* values, std::size_t count, int digits)
{
    char line[8];
    for (std::size_t i = 0; i < count; ++i) {
        std::snprintf(line, sizeof line, "%0*x\n", digits, values[i]);
        out << line;
    }
}

void write_hex(std::ostream& out, const uint8_t* values, std::size_t count)
{
    char line[8];
    for (std::size_t i = 0; i < count; ++i) {
        std::snprintf(line, sizeof line, "%02x\n", values[i]);
        out << line;
    }
}

}  // namespace risnjak
