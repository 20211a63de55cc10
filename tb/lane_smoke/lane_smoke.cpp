// Lane smoke test against the model's token stream

#include "Vdfl_lane.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

struct Token {
    int kind;
    int lit;
    int len;
    int dist;
};

static std::string describe(const Token &t)
{
    char text[48];
    if (t.kind == 0)
        snprintf(text, sizeof text, "L %02x", t.lit);
    else if (t.kind == 1)
        snprintf(text, sizeof text, "M %d %d", t.len, t.dist);
    else
        snprintf(text, sizeof text, "E");
    return text;
}

static bool read_tokens(const char *path, std::vector<Token> &tokens)
{
    std::ifstream in(path);
    if (!in)
        return false;
    std::string kind;
    while (in >> kind) {
        Token t{0, 0, 0, 0};
        if (kind == "L") {
            in >> std::hex >> t.lit >> std::dec;
        } else if (kind == "M") {
            t.kind = 1;
            in >> t.len >> t.dist;
        } else if (kind == "E") {
            t.kind = 2;
        } else {
            fprintf(stderr, "lane_smoke: unparsed token line '%s' in %s\n", kind.c_str(), path);
            return false;
        }
        tokens.push_back(t);
    }
    return true;
}

int main(int argc, char **argv)
{
    if (argc < 4) {
        fprintf(stderr, "usage: lane_smoke DATA BLOCK TOKENS [stall PERCENT] [seed N] [limit CYCLES]"
                        " [reset BLOCK] [cut BLOCK]\n");
        return 2;
    }
    const char *data_path = argv[1];
    const long block = strtol(argv[2], nullptr, 0);
    const char *token_path = argv[3];
    int stall = 0;
    unsigned seed = 1;
    long long limit = 0;
    long reset_before = -1;
    long cut_block = -1;
    for (int i = 4; i + 1 < argc; i += 2) {
        if (!strcmp(argv[i], "stall")) stall = atoi(argv[i + 1]);
        else if (!strcmp(argv[i], "seed")) seed = strtoul(argv[i + 1], nullptr, 0);
        else if (!strcmp(argv[i], "limit")) limit = atoll(argv[i + 1]);
        else if (!strcmp(argv[i], "reset")) reset_before = atol(argv[i + 1]);
        else if (!strcmp(argv[i], "cut")) cut_block = atol(argv[i + 1]);
    }

    std::ifstream data_file(data_path, std::ios::binary);
    if (!data_file) {
        fprintf(stderr, "lane_smoke: cannot read %s\n", data_path);
        return 2;
    }
    std::vector<unsigned char> data((std::istreambuf_iterator<char>(data_file)), {});
    std::vector<Token> expected;
    if (!read_tokens(token_path, expected)) {
        fprintf(stderr, "lane_smoke: cannot read tokens %s\n", token_path);
        return 2;
    }
    if (data.empty() || block < 1 || block > 65536) {
        fprintf(stderr, "lane_smoke: empty data or bad block size\n");
        return 2;
    }
    if (limit == 0)
        limit = 40LL * (long long)data.size() + 200000;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto lane = std::make_unique<Vdfl_lane>(context.get());
    std::mt19937 random(seed);
    auto chance = [&](int percent) { return (int)(random() % 100) < percent; };

    lane->clk = 0;
    lane->rst_n = 0;
    lane->blk_valid = 0;
    lane->in_valid = 0;
    lane->tok_ready = 0;
    lane->eval();

    long long cycle = 0;
    auto tick = [&]() {
        lane->clk = 1;
        lane->eval();
        lane->clk = 0;
        lane->eval();
        cycle++;
    };
    for (int i = 0; i < 4; i++) tick();
    lane->rst_n = 1;

    const size_t blocks = (data.size() + block - 1) / block;
    size_t block_index = 0;
    size_t block_start = 0;
    size_t block_length = 0;
    size_t beats_sent = 0;
    size_t beats_total = 0;
    bool block_sent = false;
    size_t token_index = 0;
    size_t errors = 0;
    long long first_beat = -1;
    long long last_eob = -1;
    long long sweep_cycles = -1;
    size_t blocks_done = 0;
    size_t block_first_token = 0;
    long long block_taken_at = -1;
    auto pulse_reset = [&](const char *why) {
        printf("lane_smoke: core reset %s at cycle %lld\n", why, cycle);
        lane->rst_n = 0;
        lane->blk_valid = 0;
        lane->in_valid = 0;
        lane->tok_ready = 0;
        for (int i = 0; i < 3; i++) tick();
        lane->rst_n = 1;
    };

    printf("lane_smoke: %s, %zu bytes in %zu blocks of %ld, stall %d%%\n", data_path, data.size(), blocks, block, stall);
    while (blocks_done < blocks) {
        if (cycle > limit) {
            fprintf(stderr, "lane_smoke: FAIL time-out after %lld cycles in block %zu, %zu of %zu tokens\n",
                    cycle, blocks_done, token_index, expected.size());
            return 1;
        }

        // Reset between blocks, or cut a block short and send it again
        if (!block_sent && (long)block_index == reset_before) {
            reset_before = -1;
            pulse_reset("between blocks");
        }
        if (block_sent && (long)block_index - 1 == cut_block && cycle - block_taken_at == 300) {
            cut_block = -1;
            pulse_reset("in mid-block");
            block_index--;
            block_sent = false;
            token_index = block_first_token;
        }

        // Offer the block, its beats and token readiness before the edge
        if (!block_sent && block_index < blocks) {
            block_start = block_index * block;
            block_length = std::min((size_t)block, data.size() - block_start);
            beats_total = (block_length + 3) / 4;
            beats_sent = 0;
            lane->blk_valid = 1;
            lane->blk_len = block_length;
        } else {
            lane->blk_valid = 0;
        }
        bool offer = block_sent && beats_sent < beats_total && !chance(stall);
        lane->in_valid = offer;
        if (offer) {
            uint32_t word = 0;
            for (int b = 0; b < 4; b++) {
                size_t at = block_start + beats_sent * 4 + b;
                if (at < block_start + block_length) word |= (uint32_t)data[at] << (8 * b);
            }
            lane->in_data = word;
        }
        lane->tok_ready = !chance(stall);
        lane->eval();

        if (sweep_cycles < 0 && lane->blk_ready) sweep_cycles = cycle;
        bool block_take = lane->blk_valid && lane->blk_ready;
        bool beat_take = lane->in_valid && lane->in_ready;
        bool token_take = lane->tok_valid && lane->tok_ready;
        Token got{lane->tok_kind, lane->tok_lit, lane->tok_len, lane->tok_dist};
        tick();

        if (block_take) {
            block_sent = true;
            block_index++;
            block_first_token = token_index;
            block_taken_at = cycle;
        }
        if (beat_take) {
            if (first_beat < 0) first_beat = cycle - 1;
            beats_sent++;
        }
        if (token_take) {
            if (got.kind != 0) got.lit = 0;
            if (got.kind != 1) got.len = got.dist = 0;
            if (token_index >= expected.size()) {
                fprintf(stderr, "lane_smoke: extra token %s at cycle %lld\n", describe(got).c_str(), cycle);
                errors++;
            } else {
                const Token &want = expected[token_index];
                if (want.kind != got.kind || want.lit != got.lit || want.len != got.len || want.dist != got.dist) {
                    if (errors < 10)
                        fprintf(stderr, "lane_smoke: token %zu (block %zu): got %s, model %s\n",
                                token_index, blocks_done, describe(got).c_str(), describe(want).c_str());
                    errors++;
                }
            }
            token_index++;
            if (got.kind == 2) {
                last_eob = cycle;
                blocks_done++;
                block_sent = false;
                if (blocks_done % 4 == 0 || blocks_done == blocks)
                    printf("lane_smoke: %zu of %zu blocks, cycle %lld\n", blocks_done, blocks, cycle);
            }
        }
    }

    if (token_index != expected.size()) {
        fprintf(stderr, "lane_smoke: %zu tokens, model has %zu\n", token_index, expected.size());
        errors++;
    }
    double rate = (double)data.size() / (double)(last_eob - first_beat);
    printf("lane_smoke: sweep %lld cycles, %lld cycles from first beat to last end-of-block, %.3f bytes per cycle\n",
           sweep_cycles, last_eob - first_beat, rate);
    if (errors) {
        printf("lane_smoke: FAIL %zu token mismatches\n", errors);
        return 1;
    }
    printf("lane_smoke: PASS %zu tokens\n", token_index);
    lane->final();
    return 0;
}
