// Deflate engine bit-exact model
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace dfl {

constexpr std::size_t BLOCK_MAX = 65536;
constexpr unsigned BUCKETS = 1024;
constexpr unsigned WAYS = 8;
constexpr unsigned HISTORY = 8192;
constexpr unsigned LEAD = 272;
constexpr unsigned DIST_MAX = HISTORY - LEAD;
constexpr unsigned LEN_MIN = 3;
constexpr unsigned LEN_MAX = 258;

enum class Kind : std::uint8_t { literal = 0, match = 1, end = 2 };

struct Token {
    Kind kind;
    std::uint8_t literal;
    std::uint16_t length;
    std::uint16_t distance;
};

unsigned hash_index(const std::uint8_t *bytes);

std::vector<Token> match_block(const std::uint8_t *block, std::size_t size);

std::vector<std::uint8_t> encode_block(const std::vector<Token> &tokens);

}  // namespace dfl
