// dflc command-line tool
#include "dfl_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

const char USAGE[] =
    "usage: dflc tokens FILE [--block N]\n"
    "       dflc compress FILE --out PREFIX [--block N]\n"
    "       dflc words FILE [--block N]\n"
    "       dflc ratio FILE... [--block N]\n"
    "       dflc hash FILE [--block N] [--count K]\n";

struct Options {
    std::string command;
    std::vector<std::string> files;
    std::size_t block = dfl::BLOCK_MAX;
    std::string out;
    std::size_t count = 0;
};

std::size_t parse_number(const std::string &option, const std::string &text)
{
    char *end = nullptr;
    unsigned long value = std::strtoul(text.c_str(), &end, 10);
    if (text.empty() || *end != '\0' || text[0] == '-')
        throw std::runtime_error(option + " needs a decimal number, got '" + text + "'");
    return value;
}

Options parse(int argc, char **argv)
{
    if (argc < 2)
        throw std::runtime_error("no command given");

    Options options;
    options.command = argv[1];
    for (int i = 2; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--block" || arg == "--out" || arg == "--count") {
            if (i + 1 >= argc)
                throw std::runtime_error(arg + " needs a value");
            std::string value = argv[++i];
            if (arg == "--block")
                options.block = parse_number(arg, value);
            else if (arg == "--count")
                options.count = parse_number(arg, value);
            else
                options.out = value;
        } else if (arg.size() > 1 && arg[0] == '-') {
            throw std::runtime_error("unknown option " + arg);
        } else {
            options.files.push_back(arg);
        }
    }

    // Check arguments against the command
    const std::string &command = options.command;
    if (command != "tokens" && command != "compress" && command != "words" &&
        command != "ratio" && command != "hash")
        throw std::runtime_error("unknown command '" + command + "'");
    if (options.block < 1 || options.block > dfl::BLOCK_MAX)
        throw std::runtime_error("--block must be 1 to 65536");
    if (options.files.empty())
        throw std::runtime_error("no input file given");
    if (command != "ratio" && options.files.size() != 1)
        throw std::runtime_error(command + " takes exactly one input file");
    if (command == "compress" && options.out.empty())
        throw std::runtime_error("compress needs --out PREFIX");
    return options;
}

std::vector<std::uint8_t> read_file(const std::string &path)
{
    std::ifstream stream(path, std::ios::binary);
    if (!stream)
        throw std::runtime_error("cannot read " + path);
    std::vector<std::uint8_t> bytes((std::istreambuf_iterator<char>(stream)),
                                    std::istreambuf_iterator<char>());
    if (stream.bad())
        throw std::runtime_error("error reading " + path);
    if (bytes.empty())
        throw std::runtime_error(path + " is empty");
    return bytes;
}

void print_tokens(const std::vector<dfl::Token> &tokens)
{
    for (const dfl::Token &token : tokens) {
        if (token.kind == dfl::Kind::literal)
            std::printf("L %02x\n", token.literal);
        else if (token.kind == dfl::Kind::match)
            std::printf("M %u %u\n", token.length, token.distance);
        else
            std::printf("E\n");
    }
}

void print_words(const std::vector<std::uint8_t> &stream)
{
    for (std::size_t start = 0; start < stream.size(); start += 8) {
        std::size_t count = stream.size() - start < 8 ? stream.size() - start : 8;
        std::uint64_t word = 0;
        for (std::size_t i = 0; i < count; i++)
            word |= static_cast<std::uint64_t>(stream[start + i]) << (8 * i);
        std::printf("W %016llx %zu\n", static_cast<unsigned long long>(word), count);
    }
    std::printf("T %zu\n", stream.size());
}

void print_hashes(const std::uint8_t *block, std::size_t size, std::size_t count)
{
    for (std::size_t p = 0; p + 2 < size && (count == 0 || p < count); p++) {
        unsigned value = block[p] | block[p + 1] << 8 | block[p + 2] << 16;
        std::printf("H %zu %06x %u\n", p, value, dfl::hash_index(block + p));
    }
    std::printf("E\n");
}

void write_file(const std::string &path, const std::vector<std::uint8_t> &bytes)
{
    std::ofstream stream(path, std::ios::binary);
    stream.write(reinterpret_cast<const char *>(bytes.data()),
                 static_cast<std::streamsize>(bytes.size()));
    stream.close();
    if (!stream)
        throw std::runtime_error("cannot write " + path);
}

int run(const Options &options)
{
    std::size_t total_original = 0;
    std::size_t total_compressed = 0;

    for (const std::string &path : options.files) {
        std::vector<std::uint8_t> data = read_file(path);
        std::size_t file_compressed = 0;

        for (std::size_t index = 0, start = 0; start < data.size(); index++, start += options.block) {
            std::size_t size = data.size() - start < options.block ? data.size() - start : options.block;
            const std::uint8_t *block = data.data() + start;

            if (options.command == "hash") {
                print_hashes(block, size, options.count);
                continue;
            }

            std::vector<dfl::Token> tokens = dfl::match_block(block, size);
            if (options.command == "tokens") {
                print_tokens(tokens);
                continue;
            }

            std::vector<std::uint8_t> stream = dfl::encode_block(tokens);
            file_compressed += stream.size();
            if (options.command == "words") {
                print_words(stream);
            } else if (options.command == "compress") {
                std::string out = options.out + "." + std::to_string(index) + ".bin";
                write_file(out, stream);
                std::printf("%zu %zu %zu %s\n", index, size, stream.size(), out.c_str());
            }
        }

        if (options.command == "ratio") {
            std::printf("%s %zu %zu %.4f\n", path.c_str(), data.size(), file_compressed,
                        static_cast<double>(file_compressed) / data.size());
            total_original += data.size();
            total_compressed += file_compressed;
        }
    }

    if (options.command == "ratio")
        std::printf("total %zu %zu %.4f\n", total_original, total_compressed,
                    static_cast<double>(total_compressed) / total_original);
    return 0;
}

}  // namespace

int main(int argc, char **argv)
{
    try {
        int status = run(parse(argc, argv));
        if (std::fflush(stdout) != 0)
            throw std::runtime_error("cannot write standard output");
        return status;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "dflc: %s\n%s", error.what(), USAGE);
        return 2;
    }
}
