// Line-rate run driver

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include <zlib.h>

#include "Vrate_top.h"
#include "verilated.h"

namespace {

// Times in femtoseconds, the precision of the harness
constexpr uint64_t NS = 1000000ULL;
constexpr uint64_t US = 1000ULL * NS;

// Board clocks with the offsets of the cocotb board
constexpr uint64_t REF_HALF = 20000400ULL;  // 25 MHz +20 ppm
constexpr uint64_t RX_HALF = 4000180ULL;    // 125 MHz +45 ppm
constexpr uint64_t USB_HALF = 4999700ULL;   // 100 MHz -60 ppm

// Framing
constexpr uint8_t TYPE_INPUT = 0x01;
constexpr uint8_t TYPE_CREDIT = 0x02;
constexpr uint8_t TYPE_OUTPUT = 0x03;
constexpr uint8_t TYPE_STATUS = 0x04;
constexpr uint8_t TYPE_ACK = 0x05;
constexpr size_t PAYLOAD_MAX = 1472;
constexpr size_t HEADER_BYTES = 24;
constexpr size_t MAC_HEADER_BYTES = 14;
constexpr size_t FRAME_MIN = 60;
constexpr int GAP_BYTES = 12;
const uint8_t DEVICE_MAC[6] = {0x02, 0, 0, 0, 0, 0x01};
const uint8_t HOST_MAC[6] = {0x02, 0, 0, 0, 0, 0x02};

// Registers
constexpr uint32_t IDENTITY = 0x0000;
constexpr uint32_t IDENTITY_VALUE = 0x44464C00;
constexpr uint32_t RESET_STATUS = 0x0014;
constexpr uint32_t ENGINE_STATUS = 0x1000;
constexpr uint32_t ENGINE_CONTROL = 0x1004;
constexpr uint32_t ENGINE_LANE_BYTES = 0x1100;
constexpr uint32_t TRACE_CONTROL = 0x2000;
constexpr uint32_t TRACE_MASK = 0x2008;
constexpr uint32_t TRACE_PRE = 0x200C;
constexpr uint32_t TRACE_POST = 0x2010;
constexpr uint32_t TRACE_ISSUED = 0x2014;
constexpr uint32_t TRACE_WRITTEN = 0x2020;
constexpr uint32_t TRACE_DROPPED = 0x2024;
constexpr uint32_t TRACE_OVERFLOW = 0x2028;
constexpr uint32_t TRACE_FILL = 0x2034;
constexpr uint32_t SDRAM_STATUS = 0x3000;
constexpr uint32_t RX_ABORT = 0x5018;
constexpr uint32_t RX_FRAMES = 0x501C;
constexpr uint32_t RX_DROPS = 0x5024;
constexpr uint32_t OP_READ = 0x01;
constexpr uint32_t OP_WRITE = 0x02;

uint32_t get32(const uint8_t* p) { return uint32_t(p[0]) << 24 | uint32_t(p[1]) << 16 | uint32_t(p[2]) << 8 | p[3]; }
uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }
void put32(uint8_t* p, uint32_t v) { p[0] = v >> 24; p[1] = v >> 16; p[2] = v >> 8; p[3] = v; }
void put16(uint8_t* p, uint16_t v) { p[0] = v >> 8; p[1] = v; }

struct Options {
    std::string job;
    std::string samples = "samples.csv";
    double window_us = 10000.0;
    double drain_us = 15000.0;
    double hold_us = 0.0;
    double sample_us = 20.0;
    double ack_us = 200.0;
    int ack_blocks = 8;
    bool trace = true;
    bool fill = true;
    bool release_on_starve = false;
    bool no_drain = false;
};

struct Header {
    uint8_t type = 0, code = 0;
    uint16_t stream = 0;
    uint32_t sequence = 0, block = 0, offset = 0, length = 0;
    uint16_t extra = 0, payload_length = 0;
};

std::vector<uint8_t> build_frame(const Header& h, const uint8_t* payload, size_t length) {
    std::vector<uint8_t> body(MAC_HEADER_BYTES + HEADER_BYTES + length);
    memcpy(&body[0], DEVICE_MAC, 6);
    memcpy(&body[6], HOST_MAC, 6);
    put16(&body[12], 0x88B5);
    uint8_t* p = &body[14];
    p[0] = h.type;
    p[1] = h.code;
    put16(p + 2, h.stream);
    put32(p + 4, h.sequence);
    put32(p + 8, h.block);
    put32(p + 12, h.offset);
    put32(p + 16, h.length);
    put16(p + 20, h.extra);
    put16(p + 22, uint16_t(length));
    if (length) memcpy(p + 24, payload, length);
    if (body.size() < FRAME_MIN) body.resize(FRAME_MIN, 0);
    uint32_t crc = crc32(0, body.data(), body.size());
    for (int i = 0; i < 4; i++) body.push_back(uint8_t(crc >> (8 * i)));

    // Preamble in front
    std::vector<uint8_t> wire(8, 0x55);
    wire[7] = 0xD5;
    wire.insert(wire.end(), body.begin(), body.end());
    return wire;
}

// Blocks and the model's streams, prepared by run.py
struct Job {
    std::vector<std::vector<uint8_t>> data;
    std::vector<std::vector<uint8_t>> expected;
};

std::vector<uint8_t> read_file(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        fprintf(stderr, "rate: cannot read %s\n", path.c_str());
        exit(2);
    }
    return std::vector<uint8_t>((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
}

Job load_job(const std::string& dir) {
    Job job;
    std::ifstream index(dir + "/index.tsv");
    if (!index) {
        fprintf(stderr, "rate: no %s/index.tsv\n", dir.c_str());
        exit(2);
    }
    std::string block_path, stream_path;
    while (index >> block_path >> stream_path) {
        job.data.push_back(read_file(dir + "/" + block_path));
        job.expected.push_back(read_file(dir + "/" + stream_path));
    }
    if (job.data.empty()) {
        fprintf(stderr, "rate: %s/index.tsv lists no block\n", dir.c_str());
        exit(2);
    }
    return job;
}

class Run {
  public:
    Run(const Options& options, Job job, Vrate_top* top, VerilatedContext* context)
        : o(options), job(std::move(job)), top(top), context(context) {}

    int main();

  private:
    const Options& o;
    Job job;
    Vrate_top* top;
    VerilatedContext* context;
    uint64_t now = 0;
    std::vector<std::string> failures;

    void fail(const std::string& message) {
        if (failures.size() < 20)
            fprintf(stderr, "rate: FAIL at %.3f us: %s\n", double(now) / US, message.c_str());
        failures.push_back(message);
    }

    // Receive wire toward the device
    std::deque<std::vector<uint8_t>> rx_queue;
    std::vector<uint8_t> rx_frame;
    size_t rx_index = 0;
    int rx_gap = GAP_BYTES;
    bool rx_busy = false;
    uint8_t rx_byte = 0xDD;
    bool rx_valid = false;

    void rx_next_byte() {
        if (!rx_busy && rx_gap >= GAP_BYTES) {
            if (rx_queue.empty()) host_send();
            if (!rx_queue.empty()) {
                rx_frame = std::move(rx_queue.front());
                rx_queue.pop_front();
                rx_index = 0;
                rx_busy = true;
            }
        }
        if (rx_busy) {
            rx_byte = rx_frame[rx_index++];
            rx_valid = true;
            if (rx_index == rx_frame.size()) {
                rx_busy = false;
                rx_gap = 0;
            }
        } else {
            // In-band status between frames: full duplex, 1000 Mb/s, link up
            rx_byte = 0xDD;
            rx_valid = false;
            rx_gap++;
        }
    }

    // Transmit wire from the device
    bool txc_last = false;
    uint8_t tx_rise = 0;
    bool tx_rise_en = false;
    bool tx_in_frame = false;
    std::vector<uint8_t> tx_frame;

    void tx_edge(bool rising) {
        if (rising) {
            tx_rise = top->rgmii_txd;
            tx_rise_en = top->rgmii_tx_ctl;
            return;
        }
        bool fall_ctl = top->rgmii_tx_ctl;
        if (tx_rise_en) {
            if (!fall_ctl) fail("TX_ER on the transmit wire");
            tx_frame.push_back(uint8_t(tx_rise | (top->rgmii_txd << 4)));
            tx_in_frame = true;
        } else if (tx_in_frame) {
            tx_in_frame = false;
            host_receive(tx_frame);
            tx_frame.clear();
        }
    }

    // SDRAM data beats at the model pins
    bool model_clk_last = false;
    uint64_t sdram_reads = 0, sdram_writes = 0;
    uint64_t window_reads = 0, window_writes = 0;

    // USB FIFO bridge and register commands
    std::deque<uint32_t> usb_to_fpga;
    std::vector<uint32_t> usb_from_fpga;
    struct Command {
        uint32_t opcode, address, data;
        std::function<void(uint32_t, uint32_t)> done;
    };
    std::deque<Command> commands;
    bool command_open = false;
    uint8_t tag = 0;
    uint64_t command_sent = 0;
    uint64_t usb_words_in = 0, usb_words_out = 0;

    void reg(uint32_t opcode, uint32_t address, uint32_t data, std::function<void(uint32_t, uint32_t)> done) {
        commands.push_back({opcode, address, data, std::move(done)});
    }

    void usb_service() {
        if (!command_open && !commands.empty()) {
            Command& c = commands.front();
            tag = uint8_t(tag + 1);
            usb_to_fpga.push_back(c.opcode << 24 | uint32_t(tag) << 16 | (c.address & 0xFFFF));
            if (c.opcode == OP_WRITE) usb_to_fpga.push_back(c.data);
            command_open = true;
            command_sent = now;
        }
        if (command_open && usb_from_fpga.size() >= 2) {
            uint32_t header = usb_from_fpga[0], value = usb_from_fpga[1];
            usb_from_fpga.erase(usb_from_fpga.begin(), usb_from_fpga.begin() + 2);
            Command c = commands.front();
            commands.pop_front();
            command_open = false;
            if (header >> 24 != (c.opcode | 0x80) || (header >> 16 & 0xFF) != tag) {
                char text[96];
                snprintf(text, sizeof text, "reply 0x%08X to command at 0x%04X", header, c.address);
                fail(text);
                return;
            }
            if (c.done) c.done(header >> 8 & 0xFF, value);
        } else if (command_open && now - command_sent > 50 * US) {
            char text[64];
            snprintf(text, sizeof text, "no reply to command at 0x%04X", commands.front().address);
            fail(text);
            commands.pop_front();
            command_open = false;
        }
    }

    // Sample the strobes as the bridge chip does, before its clock edge
    void usb_before_rise() {
        if (!top->usb_wr_n && !top->usb_txe_n) {
            usb_from_fpga.push_back(top->usb_data_bus);
            usb_words_out++;
        }
        if (!top->usb_oe_n && !top->usb_rd_n && !top->usb_rxf_n) {
            if (usb_to_fpga.empty())
                fail("FPGA read a word that the bridge did not offer");
            else
                usb_to_fpga.pop_front();
            usb_words_in++;
        }
    }

    void usb_after_rise() {
        usb_service();
        top->usb_txe_n = 0;
        top->usb_rxf_n = usb_to_fpga.empty();
        top->usb_data_drive = usb_to_fpga.empty() ? 0 : usb_to_fpga.front();
    }

    // Host state
    uint16_t stream = 0;
    uint32_t sequence = 0;
    uint32_t credit_granted = 0, credit_used = 0;
    bool credit_seen = false;
    uint32_t last_committed = 0xFFFFFFFF;
    bool sending = false;
    bool input_closed = false;
    uint64_t window_start = 0, window_end = 0;
    uint32_t next_block = 0;
    size_t send_offset = 0;
    uint32_t output_next = 0;
    uint32_t acked = 0;
    uint64_t last_ack = 0;
    bool ack_due = false;
    std::vector<uint8_t> out_data;
    size_t out_received = 0;
    bool out_open = false;

    // Figures
    uint64_t input_payload = 0, input_frames = 0, window_input = 0;
    uint64_t output_payload = 0, output_frames = 0, window_output = 0;
    uint64_t output_wire = 0, window_output_wire = 0;
    uint64_t credit_frames = 0, status_frames = 0, ack_frames = 0;
    uint64_t checked = 0, checked_bytes = 0, window_checked_bytes = 0;
    uint64_t first_output_time = 0;
    uint64_t starved_since = 0, first_starved = 0, starved_total = 0;
    uint64_t first_check_time = 0, last_window_check_time = 0, first_check_bytes = 0;
    uint64_t original_in_window = 0;
    uint64_t input_closed_time = 0, last_check_time = 0;

    void close_input() {
        input_closed = true;
        input_closed_time = now;
    }

    const std::vector<uint8_t>& block_data(uint32_t number) { return job.data[number % job.data.size()]; }
    const std::vector<uint8_t>& block_expected(uint32_t number) { return job.expected[number % job.expected.size()]; }

    // The transmit side holds at most 31 unacknowledged slots, so acknowledge
    // every few blocks and never leave a block unacknowledged for long
    void ack_check() {
        uint32_t waiting = output_next - acked;
        if (waiting >= uint32_t(o.ack_blocks) || (waiting && (now - last_ack >= uint64_t(o.ack_us * US) || input_closed)))
            ack_due = true;
    }

    uint32_t credit_available() const { return credit_granted - credit_used; }

    void host_send() {
        if (ack_due) {
            Header h;
            h.type = TYPE_ACK;
            h.stream = stream;
            h.block = output_next;
            rx_queue.push_back(build_frame(h, nullptr, 0));
            acked = output_next;
            last_ack = now;
            ack_due = false;
            ack_frames++;
            return;
        }
        if (!sending || input_closed) return;
        const std::vector<uint8_t>& data = block_data(next_block);
        size_t length = std::min(PAYLOAD_MAX, data.size() - send_offset);
        uint32_t cost = uint32_t((length + 63) / 64 + (send_offset == 0 ? 1 : 0));
        if (cost > credit_available()) {
            if (!starved_since) starved_since = now;
            if (!first_starved) first_starved = now;
            return;
        }
        if (starved_since) starved_total += now - starved_since;
        starved_since = 0;
        Header h;
        h.type = TYPE_INPUT;
        h.stream = stream;
        h.sequence = sequence++;
        h.block = next_block;
        h.offset = uint32_t(send_offset);
        h.length = uint32_t(data.size());
        rx_queue.push_back(build_frame(h, data.data() + send_offset, length));
        credit_used += cost;
        input_frames++;
        input_payload += length;
        if (now < window_end) window_input += length;
        send_offset += length;
        if (send_offset == data.size()) {
            send_offset = 0;
            next_block++;
            if (now >= window_end) close_input();
        }
    }

    void host_receive(const std::vector<uint8_t>& wire) {
        size_t start = 0;
        while (start < wire.size() && wire[start] == 0x55) start++;
        if (start == wire.size() || wire[start] != 0xD5) {
            fail("transmit frame without a preamble");
            return;
        }
        const uint8_t* frame = wire.data() + start + 1;
        size_t length = wire.size() - start - 1;
        if (length < FRAME_MIN + 4) {
            fail("runt frame from the device");
            return;
        }
        uint32_t crc = crc32(0, frame, length - 4);
        uint32_t fcs = frame[length - 4] | frame[length - 3] << 8 | frame[length - 2] << 16 | uint32_t(frame[length - 1]) << 24;
        if (crc != fcs) {
            fail("bad FCS on a frame from the device");
            return;
        }
        if (memcmp(frame + 6, DEVICE_MAC, 6) || get16(frame + 12) != 0x88B5) {
            fail("frame from another source or of another EtherType");
            return;
        }
        const uint8_t* p = frame + MAC_HEADER_BYTES;
        Header h;
        h.type = p[0];
        h.code = p[1];
        h.stream = get16(p + 2);
        h.sequence = get32(p + 4);
        h.block = get32(p + 8);
        h.offset = get32(p + 12);
        h.length = get32(p + 16);
        h.extra = get16(p + 20);
        h.payload_length = get16(p + 22);
        if (MAC_HEADER_BYTES + HEADER_BYTES + h.payload_length > length - 4 || h.payload_length > PAYLOAD_MAX) {
            fail("payload length beyond the frame");
            return;
        }
        const uint8_t* payload = p + HEADER_BYTES;
        uint64_t wire_bytes = std::max<size_t>(length, FRAME_MIN + 4) + 8 + GAP_BYTES;

        if (h.type == TYPE_CREDIT || h.type == TYPE_STATUS) {
            (h.type == TYPE_CREDIT ? credit_frames : status_frames)++;
            // A status frame also comes when the link returns, with the same stream
            if (h.stream != stream || (h.type == TYPE_STATUS && h.code != 0)) {
                char text[96];
                snprintf(text, sizeof text, "abort reported: stream %u code %u last block %u", h.stream, h.code, h.block);
                fail(text);
                return;
            }
            if (uint32_t(h.length - credit_granted) < 0x80000000u) credit_granted = h.length;
            last_committed = h.block;
            if (!credit_seen) {
                credit_seen = true;
                fprintf(stderr, "rate: first credit %u units at %.1f us\n", h.length, double(now) / US);
            }
            return;
        }
        if (h.type != TYPE_OUTPUT) {
            fail("frame of unknown type from the device");
            return;
        }
        if (!output_frames) first_output_time = now;
        output_frames++;
        output_payload += h.payload_length;
        output_wire += wire_bytes;
        if (now < window_end) {
            window_output += h.payload_length;
            window_output_wire += wire_bytes;
        }
        if (h.block != output_next) {
            char text[96];
            snprintf(text, sizeof text, "output frame of block %u while block %u is due", h.block, output_next);
            fail(text);
            return;
        }
        const std::vector<uint8_t>& data = block_data(h.block);
        const std::vector<uint8_t>& expected = block_expected(h.block);
        if (!out_open) {
            out_data.assign(h.length, 0);
            out_received = 0;
            out_open = true;
            if (h.length != expected.size() || uint32_t(h.extra) + 1 != data.size()) {
                char text[128];
                snprintf(text, sizeof text, "block %u: length %u original %u, model %zu original %zu", h.block,
                         h.length, h.extra + 1, expected.size(), data.size());
                fail(text);
            }
        }
        if (h.offset != out_received || h.offset + h.payload_length > out_data.size()) {
            char text[96];
            snprintf(text, sizeof text, "block %u: frame at offset %u, %zu bytes received", h.block, h.offset, out_received);
            fail(text);
            return;
        }
        memcpy(out_data.data() + h.offset, payload, h.payload_length);
        out_received += h.payload_length;
        if (out_received < out_data.size()) return;

        // Whole block against the model
        out_open = false;
        if (h.code != 0) fail("block status is not 0");
        if (out_data != expected) {
            size_t at = 0;
            while (at < out_data.size() && at < expected.size() && out_data[at] == expected[at]) at++;
            char text[96];
            snprintf(text, sizeof text, "block %u differs from the model at byte %zu", h.block, at);
            fail(text);
        } else {
            checked++;
            checked_bytes += data.size();
            last_check_time = now;
            if (!first_check_time) {
                first_check_time = now;
                first_check_bytes = checked_bytes;
            }
            if (now < window_end) {
                window_checked_bytes = checked_bytes;
                last_window_check_time = now;
            }
        }
        output_next++;
        ack_check();
    }

    // Occupancy samples
    std::ofstream samples;
    uint64_t peak_input_units = 0, peak_output_units = 0, peak_spool_units = 0;
    uint32_t min_credit = 0xFFFFFFFF;

    void sample() {
        uint32_t input_units = (top->in_commit - top->in_free) & 0xFFFFF;
        uint32_t output_units = (top->out_reserve - top->out_free) & 0xFFFFF;
        uint32_t done_units = (top->out_done - top->out_free) & 0xFFFFF;
        peak_input_units = std::max<uint64_t>(peak_input_units, input_units);
        peak_output_units = std::max<uint64_t>(peak_output_units, output_units);
        peak_spool_units = std::max<uint64_t>(peak_spool_units, input_units + output_units);
        if (sending) min_credit = std::min(min_credit, credit_available());
        samples << double(now) / US << ',' << input_units << ',' << output_units << ',' << done_units << ','
                << top->in_free << ',' << credit_granted << ',' << credit_available() << ',' << input_payload << ','
                << output_payload << ',' << checked << ',' << checked_bytes << '\n';
    }

    void eval() { top->eval(); }
    void after_eval();
};

void Run::after_eval() {
    if (top->rgmii_txc != txc_last) {
        txc_last = top->rgmii_txc;
        tx_edge(txc_last);
    }
    if (top->sdram_model_clk != model_clk_last) {
        model_clk_last = top->sdram_model_clk;
        if (model_clk_last) {
            uint8_t command = top->sdram_model_command;
            bool in_window = sending && now >= window_start && now < window_end;
            if (command == 0x5) {
                sdram_reads++;
                window_reads += in_window;
            } else if (command == 0x4) {
                sdram_writes++;
                window_writes += in_window;
            }
        }
    }
}

int Run::main() {
    samples.open(o.samples);
    samples << "time_us,input_units,output_units,done_units,in_free,credit_granted,credit_available,"
               "input_bytes,output_bytes,blocks_checked,checked_bytes\n";

    top->clk_ref = 0;
    top->reset_n = 0;
    top->rgmii_rxc = 0;
    top->rgmii_rxd = 0xD;
    top->rgmii_rx_ctl = 0;
    top->usb_clk = 0;
    top->usb_data_drive = 0;
    top->usb_data_oe = 0;
    top->usb_txe_n = 1;
    top->usb_rxf_n = 1;
    context->time(0);
    eval();

    uint64_t next_ref = REF_HALF, next_rx = RX_HALF, next_usb = USB_HALF;
    uint64_t next_sample = 0;
    uint64_t next_progress = 1000 * US;
    uint64_t reset_release = 2 * US;
    bool released = false;

    // Bring-up sequence through the register bus
    enum Phase { WAIT_IDENTITY, WAIT_RESETS, WAIT_SDRAM, ARMING, RUNNING, FINISHING, DONE };
    Phase phase = WAIT_IDENTITY;
    bool poll_pending = false;
    uint64_t next_poll = 5 * US;
    uint64_t limit = 2000 * US;
    uint64_t released_hold = 0;
    bool hold_released = o.hold_us <= 0.0;
    std::map<std::string, uint32_t> final_registers;
    int finals_left = 0;
    uint64_t end_time = 0;

    auto poll = [&](uint32_t address, std::function<void(uint32_t, uint32_t)> done) {
        poll_pending = true;
        reg(OP_READ, address, 0, [&, done](uint32_t status, uint32_t value) {
            poll_pending = false;
            next_poll = now + 5 * US;
            done(status, value);
        });
    };

    while (phase != DONE) {
        uint64_t next = std::min({next_ref, next_rx, next_usb});
        if (top->eventsPending()) next = std::min(next, top->nextTimeSlot());
        now = next;
        context->time(now);

        bool ref_edge = now == next_ref, rx_edge = now == next_rx, usb_edge = now == next_usb;
        if (usb_edge && !top->usb_clk) usb_before_rise();
        if (ref_edge) {
            top->clk_ref = !top->clk_ref;
            next_ref += REF_HALF;
        }
        if (rx_edge) {
            top->rgmii_rxc = !top->rgmii_rxc;
            next_rx += RX_HALF;
        }
        if (usb_edge) {
            top->usb_clk = !top->usb_clk;
            next_usb += USB_HALF;
        }
        if (!released && now >= reset_release) {
            top->reset_n = 1;
            released = true;
        }
        eval();
        after_eval();

        // Data for the next receive edge
        if (rx_edge) {
            if (top->rgmii_rxc) {
                top->rgmii_rxd = rx_byte >> 4;
            } else {
                rx_next_byte();
                top->rgmii_rxd = rx_byte & 0xF;
            }
            top->rgmii_rx_ctl = rx_valid;
        }
        if (usb_edge && top->usb_clk) usb_after_rise();
        top->usb_data_oe = !top->usb_oe_n;

        if (!ack_due && usb_edge) ack_check();
        if (now >= next_progress) {
            fprintf(stderr, "rate: %.0f us, %lu input frames, %lu blocks checked, %u credit units left\n", double(now) / US,
                    (unsigned long)input_frames, (unsigned long)checked, credit_available());
            next_progress = now + 1000 * US;
        }
        if (now >= next_sample) {
            sample();
            next_sample = now + uint64_t(o.sample_us * US);
        }

        // Phases
        if (!failures.empty() && phase != FINISHING) {
            fprintf(stderr, "rate: stopping after the first failure\n");
            break;
        }
        if (now > limit && phase < RUNNING) {
            fail("bring-up did not finish within 2 ms");
            break;
        }
        switch (phase) {
        case WAIT_IDENTITY:
            if (!poll_pending && now >= next_poll)
                poll(IDENTITY, [&](uint32_t status, uint32_t value) {
                    if (status == 0 && value == IDENTITY_VALUE) {
                        fprintf(stderr, "rate: identity read at %.1f us\n", double(now) / US);
                        phase = WAIT_RESETS;
                    }
                });
            break;
        case WAIT_RESETS:
            if (!poll_pending && now >= next_poll)
                poll(RESET_STATUS, [&](uint32_t status, uint32_t value) {
                    if (status == 0 && (value & 0x1F) == 0) phase = WAIT_SDRAM;
                });
            break;
        case WAIT_SDRAM:
            if (!poll_pending && now >= next_poll)
                poll(SDRAM_STATUS, [&](uint32_t status, uint32_t value) {
                    if (status == 0 && (value & 1)) {
                        fprintf(stderr, "rate: SDRAM running at %.1f us\n", double(now) / US);
                        phase = ARMING;
                        auto check = [&](uint32_t status, uint32_t) {
                            if (status != 0) fail("setup register write refused");
                        };
                        if (o.hold_us > 0.0) reg(OP_WRITE, ENGINE_CONTROL, 1, check);
                        if (o.trace) {
                            reg(OP_WRITE, TRACE_MASK, 0, check);
                            reg(OP_WRITE, TRACE_PRE, 0, check);
                            reg(OP_WRITE, TRACE_POST, 0x00FFFFFF, check);
                            reg(OP_WRITE, TRACE_FILL, o.fill, check);
                            reg(OP_WRITE, TRACE_CONTROL, 1, check);
                        }
                        reg(OP_READ, IDENTITY, 0, [&](uint32_t, uint32_t) {
                            phase = RUNNING;
                            sending = true;
                            window_start = now;
                            window_end = now + uint64_t(o.window_us * US);
                            end_time = window_end + uint64_t(o.drain_us * US);
                            fprintf(stderr, "rate: host starts at %.1f us\n", double(now) / US);
                        });
                    }
                });
            break;
        case ARMING:
            break;
        case RUNNING: {
            // Release dispatch when the host has waited 1 ms for credit, then send 5 ms more
            bool starved = o.release_on_starve && starved_since && now - starved_since >= 1000 * US;
            if (starved && !hold_released) {
                window_end = now + 5000 * US;
                end_time = window_end + uint64_t(o.drain_us * US);
            }
            if (!hold_released && (starved || (!o.release_on_starve && now >= window_start + uint64_t(o.hold_us * US)))) {
                hold_released = true;
                released_hold = now;
                reg(OP_WRITE, ENGINE_CONTROL, 0, nullptr);
                fprintf(stderr, "rate: dispatch released at %.1f us\n", double(now) / US);
            }
            if (now >= window_end && !input_closed && send_offset == 0) close_input();
            bool drained = output_next == next_block && !out_open;
            bool committed = last_committed == next_block - 1;
            if (input_closed && (drained || (o.no_drain && committed))) {
                if (output_next != acked) ack_due = true;
                phase = FINISHING;
                finals_left = 12;
                auto keep = [&](const char* name) {
                    return [&, name](uint32_t status, uint32_t value) {
                        final_registers[name] = status == 0 ? value : 0xFFFFFFFF;
                        finals_left--;
                    };
                };
                reg(OP_READ, TRACE_ISSUED, 0, keep("trace_issued"));
                reg(OP_READ, TRACE_WRITTEN, 0, keep("trace_written"));
                reg(OP_READ, TRACE_DROPPED, 0, keep("trace_dropped"));
                reg(OP_READ, TRACE_OVERFLOW, 0, keep("trace_overflow"));
                reg(OP_READ, ENGINE_STATUS, 0, keep("engine_status"));
                reg(OP_READ, RX_ABORT, 0, keep("rx_abort"));
                reg(OP_READ, RX_FRAMES, 0, keep("rx_frames"));
                reg(OP_READ, RX_DROPS, 0, keep("rx_drops"));
                for (int lane = 0; lane < 4; lane++) {
                    static const char* names[] = {"lane0_bytes", "lane1_bytes", "lane2_bytes", "lane3_bytes"};
                    reg(OP_READ, ENGINE_LANE_BYTES + 0x10 * lane, 0, keep(names[lane]));
                }
            } else if (now > end_time) {
                char text[96];
                snprintf(text, sizeof text, "%u blocks sent, %u checked when the drain time ran out", next_block, output_next);
                fail(text);
                phase = DONE;
            }
            break;
        }
        case FINISHING:
            if (finals_left == 0 && !ack_due && rx_queue.empty() && !rx_busy) phase = DONE;
            if (now > end_time + 200 * US) {
                fail("final register reads did not finish");
                phase = DONE;
            }
            break;
        case DONE:
            break;
        }
    }
    sample();

    // Summary for run.py
    double sim_s = double(now - window_start) * 1e-15;
    const std::pair<const char*, double> figures[] = {
        {"simulated_us", double(now) / US},
        {"window_us", o.window_us},
        {"host_start_us", double(window_start) / US},
        {"run_us", sim_s * 1e6},
        {"hold_released_us", double(released_hold) / US},
        {"blocks_sent", double(next_block)},
        {"blocks_checked", double(checked)},
        {"blocks_committed", double(last_committed + 1)},
        {"first_starved_us", double(first_starved) / US},
        {"starved_us", double(starved_total) / US},
        {"input_frames", double(input_frames)},
        {"input_bytes", double(input_payload)},
        {"window_input_bytes", double(window_input)},
        {"output_frames", double(output_frames)},
        {"output_bytes", double(output_payload)},
        {"window_output_bytes", double(window_output)},
        {"window_output_wire", double(window_output_wire)},
        {"checked_bytes", double(checked_bytes)},
        {"first_output_us", double(first_output_time) / US},
        {"first_check_us", double(first_check_time) / US},
        {"first_check_bytes", double(first_check_bytes)},
        {"last_window_check_us", double(last_window_check_time) / US},
        {"input_closed_us", double(input_closed_time) / US},
        {"last_check_us", double(last_check_time) / US},
        {"window_checked_bytes", double(window_checked_bytes)},
        {"credit_frames", double(credit_frames)},
        {"status_frames", double(status_frames)},
        {"ack_frames", double(ack_frames)},
        {"sdram_reads", double(sdram_reads)},
        {"sdram_writes", double(sdram_writes)},
        {"window_sdram_reads", double(window_reads)},
        {"window_sdram_writes", double(window_writes)},
        {"sdram_errors", double(top->sdram_errors)},
        {"peak_input_units", double(peak_input_units)},
        {"peak_output_units", double(peak_output_units)},
        {"peak_spool_units", double(peak_spool_units)},
        {"min_credit_units", double(min_credit)},
        {"usb_words_in", double(usb_words_in)},
        {"usb_words_out", double(usb_words_out)},
    };
    for (auto& [name, value] : figures) printf("result %s %.1f\n", name, value);
    for (auto& [name, value] : final_registers) printf("result %s %u\n", name.c_str(), value);
    if (top->sdram_errors) fail("SDRAM model flagged illegal commands");
    printf("result failures %zu\n", failures.size());
    for (auto& message : failures) printf("failure %s\n", message.c_str());
    return failures.empty() ? 0 : 1;
}

Options parse(int argc, char** argv) {
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                fprintf(stderr, "rate: %s needs a value\n", arg.c_str());
                exit(2);
            }
            return argv[++i];
        };
        if (arg == "--job") o.job = value();
        else if (arg == "--samples") o.samples = value();
        else if (arg == "--window-us") o.window_us = std::stod(value());
        else if (arg == "--drain-us") o.drain_us = std::stod(value());
        else if (arg == "--hold-us") o.hold_us = std::stod(value());
        else if (arg == "--sample-us") o.sample_us = std::stod(value());
        else if (arg == "--ack-us") o.ack_us = std::stod(value());
        else if (arg == "--ack-blocks") o.ack_blocks = std::stoi(value());
        else if (arg == "--no-trace") o.trace = false;
        else if (arg == "--no-fill") o.fill = false;
        else if (arg == "--release-on-starve") o.release_on_starve = true;
        else if (arg == "--no-drain") o.no_drain = true;
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            fprintf(stderr, "rate: unknown argument %s\n", arg.c_str());
            exit(2);
        }
    }
    if (o.job.empty()) {
        fprintf(stderr, "rate: --job DIR is needed\n");
        exit(2);
    }
    return o;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    Job job = load_job(options.job);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vrate_top>(context.get(), "top");
    Run run(options, std::move(job), top.get(), context.get());
    int status = run.main();
    top->final();
    return status;
}
