// Delay reference from the datapath specification
#pragma once
#include <cmath>
#include <cstdint>

namespace reference {

// Floor of the square root of a non-negative integer
inline int64_t isqrt(int64_t value) {
    int64_t root = static_cast<int64_t>(std::sqrt(static_cast<double>(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
}

// Squared lateral distance in eighths squared, rounded once
inline int64_t lateral_square(int element, int line, int64_t pitch) {
    int64_t m = static_cast<int64_t>(line - 2 * element) * pitch;
    return (m * m + (int64_t(1) << 27)) >> 28;
}

// Time of flight in eighths, rounded to nearest
inline int64_t flight(int element, int line, int depth, int64_t pitch) {
    int64_t radicand = lateral_square(element, line, pitch) + 64 * int64_t(depth) * depth;
    int64_t d = isqrt(radicand);
    if (radicand > d * d + d) d++;
    return d;
}

// Delay index as a 14-bit signed word
inline int delay(int element, int line, int depth, int64_t pitch, int offset) {
    int64_t value = flight(element, line, depth, pitch) + offset;
    value &= 0x3FFF;
    return static_cast<int>(value >= 0x2000 ? value - 0x4000 : value);
}

// Exact time of flight in samples
inline double geometry(int element, int line, int depth, int64_t pitch) {
    double lateral = (line - 2.0 * element) * static_cast<double>(pitch) / 131072.0;
    return std::sqrt(lateral * lateral + static_cast<double>(depth) * depth);
}

}  // namespace reference
