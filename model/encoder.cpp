// Fixed-Huffman encoder and bit packer
#include "dfl_model.hpp"

namespace dfl {

namespace {

constexpr std::uint16_t LENGTH_BASE[29] = {
    3,  4,  5,  6,  7,  8,  9,  10, 11,  13,  15,  17,  19,  23, 27,
    31, 35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
constexpr std::uint8_t LENGTH_EXTRA[29] = {
    0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2,
    2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};

constexpr std::uint16_t DISTANCE_BASE[30] = {
    1,   2,   3,   4,   5,   7,    9,    13,   17,   25,   33,   49,   65,    97,    129,
    193, 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
constexpr std::uint8_t DISTANCE_EXTRA[30] = {
    0, 0, 0, 0, 1, 1, 2, 2,  3,  3,  4,  4,  5,  5,  6,
    6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13};

class BitWriter {
public:
    // Append count bits, least significant first
    void put(std::uint32_t bits, unsigned count)
    {
        buffer_ |= static_cast<std::uint64_t>(bits) << filled_;
        filled_ += count;
        while (filled_ >= 8) {
            bytes_.push_back(static_cast<std::uint8_t>(buffer_));
            buffer_ >>= 8;
            filled_ -= 8;
        }
    }

    // Append a Huffman code, most significant bit first
    void put_code(std::uint32_t code, unsigned count)
    {
        std::uint32_t reversed = 0;
        for (unsigned i = 0; i < count; i++)
            reversed |= ((code >> i) & 1u) << (count - 1 - i);
        put(reversed, count);
    }

    std::vector<std::uint8_t> finish()
    {
        if (filled_ > 0)
            put(0, 8 - filled_);
        return std::move(bytes_);
    }

private:
    std::vector<std::uint8_t> bytes_;
    std::uint64_t buffer_ = 0;
    unsigned filled_ = 0;
};

void put_symbol(BitWriter &writer, unsigned symbol)
{
    if (symbol < 144)
        writer.put_code(0x30 + symbol, 8);
    else if (symbol < 256)
        writer.put_code(0x190 + symbol - 144, 9);
    else if (symbol < 280)
        writer.put_code(symbol - 256, 7);
    else
        writer.put_code(0xC0 + symbol - 280, 8);
}

void put_match(BitWriter &writer, unsigned length, unsigned distance)
{
    unsigned code = 28;
    while (LENGTH_BASE[code] > length)
        code--;
    put_symbol(writer, 257 + code);
    writer.put(length - LENGTH_BASE[code], LENGTH_EXTRA[code]);

    code = 29;
    while (DISTANCE_BASE[code] > distance)
        code--;
    writer.put_code(code, 5);
    writer.put(distance - DISTANCE_BASE[code], DISTANCE_EXTRA[code]);
}

}  // namespace

std::vector<std::uint8_t> encode_block(const std::vector<Token> &tokens)
{
    BitWriter writer;

    // Write BFINAL 1, BTYPE 01
    writer.put(1, 1);
    writer.put(1, 2);

    for (const Token &token : tokens) {
        switch (token.kind) {
        case Kind::literal:
            put_symbol(writer, token.literal);
            break;
        case Kind::match:
            put_match(writer, token.length, token.distance);
            break;
        case Kind::end:
            put_symbol(writer, 256);
            break;
        }
    }
    return writer.finish();
}

}  // namespace dfl
