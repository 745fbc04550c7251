// ============================================================================
// plane.h : row-major 2-D array for every model stage
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace risnjak {

template <typename T>
struct Plane {
    int width = 0;
    int height = 0;
    std::vector<T> data;

    Plane() = default;
    Plane(int plane_width, int plane_height, T value = T())
        : width(plane_width), height(plane_height),
          data(static_cast<std::size_t>(plane_width) * plane_height, value) {}

    bool inside(int x, int y) const { return x >= 0 && x < width && y >= 0 && y < height; }
    T& at(int x, int y) { return data[static_cast<std::size_t>(y) * width + x]; }
    const T& at(int x, int y) const { return data[static_cast<std::size_t>(y) * width + x]; }
    T* row(int y) { return data.data() + static_cast<std::size_t>(y) * width; }
    const T* row(int y) const { return data.data() + static_cast<std::size_t>(y) * width; }
};

using Luma = Plane<uint16_t>;
using Descriptors = Plane<uint16_t>;
using VectorWords = Plane<uint16_t>;

// first pad row when a frame has none
constexpr int kNoPad = 1 << 30;

}  // namespace risnjak
