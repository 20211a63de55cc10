// Match lane
#include "dfl_model.hpp"

#include <array>

namespace dfl {

unsigned hash_index(const std::uint8_t *bytes)
{
    std::uint32_t v = bytes[0] | bytes[1] << 8 | bytes[2] << 16;
    return (v ^ (v >> 10) ^ (v >> 20)) & (BUCKETS - 1);
}

namespace {

constexpr std::int32_t EMPTY = -1;

using Bucket = std::array<std::int32_t, WAYS>;

void insert(Bucket &bucket, std::int32_t position)
{
    for (unsigned way = WAYS - 1; way > 0; way--)
        bucket[way] = bucket[way - 1];
    bucket[0] = position;
}

}  // namespace

std::vector<Token> match_block(const std::uint8_t *block, std::size_t size)
{
    std::vector<Token> tokens;
    std::vector<Bucket> buckets(BUCKETS);
    for (auto &bucket : buckets)
        bucket.fill(EMPTY);

    std::size_t p = 0;
    while (p < size) {
        unsigned best_length = 0;
        unsigned best_distance = 0;

        // Read candidates, then insert p
        if (p + 2 < size) {
            Bucket &bucket = buckets[hash_index(block + p)];
            Bucket candidates = bucket;
            insert(bucket, static_cast<std::int32_t>(p));

            std::size_t limit = size - p < LEN_MAX ? size - p : LEN_MAX;
            for (std::int32_t q : candidates) {
                if (q == EMPTY || p - q > DIST_MAX)
                    continue;
                unsigned length = 0;
                while (length < limit && block[q + length] == block[p + length])
                    length++;

                // Keep the first of equal lengths, which is the nearest
                if (length > best_length) {
                    best_length = length;
                    best_distance = static_cast<unsigned>(p - q);
                }
            }
        }

        if (best_length < LEN_MIN) {
            tokens.push_back({Kind::literal, block[p], 0, 0});
            p++;
            continue;
        }

        tokens.push_back({Kind::match, 0, static_cast<std::uint16_t>(best_length),
                          static_cast<std::uint16_t>(best_distance)});

        // Insert covered positions
        for (std::size_t covered = p + 1; covered < p + best_length; covered++) {
            if (covered + 2 < size)
                insert(buckets[hash_index(block + covered)], static_cast<std::int32_t>(covered));
        }
        p += best_length;
    }

    tokens.push_back({Kind::end, 0, 0, 0});
    return tokens;
}

}  // namespace dfl
