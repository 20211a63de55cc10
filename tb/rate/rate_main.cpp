// Line-rate run driver

#include <algorithm>
#include <cmath>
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

#include <sys/wait.h>
#include <unistd.h>
#include <zlib.h>

#include "Vrate_top.h"
#include "verilated.h"

namespace {

// Times in femtoseconds, the precision of the harness
constexpr uint64_t NS = 1000000ULL;
constexpr uint64_t US = 1000ULL * NS;

// Board clocks with the offsets of the cocotb board
constexpr uint64_t REF_HALF = 20000400ULL;  // 25 MHz +20 ppm
constexpr double REF_PPM = 20.0;
constexpr double RX_PPM = 45.0;
constexpr double USB_PPM = -60.0;

// Drift run: offsets against the reference swing in triangles
constexpr double DRIFT_PPM = 100.0;
constexpr double RX_SWEEP_US = 4000.0;
constexpr double USB_SWEEP_US = 6000.0;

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
constexpr uint32_t RESET_CONTROL = 0x0010;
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
    std::string host_tool;
    std::string disturb;
    double at_us = 5000.0;
    double for_us = 0.0;
    int expect_code = 0;
    int sdram_errors_allowed = 0;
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
    bool link_down = false;

    void rx_next_byte() {
        if (!rx_busy && rx_gap >= GAP_BYTES && !link_down) {
            if (rx_queue.empty()) {
                if (tool_in) tool_send();
                else host_send();
            }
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
            // In-band status between frames: full duplex, 1000 Mb/s, link up or down
            rx_byte = link_down ? 0xCC : 0xDD;
            rx_valid = false;
            rx_gap++;
        }
    }

    // End the frame in flight at once and lose what the host has queued
    void cut_input() {
        if (rx_busy) {
            rx_busy = false;
            rx_gap = 0;
            cut_frames++;
        }
        lost_frames += rx_queue.size();
        rx_queue.clear();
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
        bool lossy;
    };
    std::deque<Command> commands;
    bool command_open = false;
    uint8_t tag = 0;
    uint64_t command_sent = 0, lost_replies = 0;
    uint64_t usb_words_in = 0, usb_words_out = 0;

    void reg(uint32_t opcode, uint32_t address, uint32_t data, std::function<void(uint32_t, uint32_t)> done,
             bool lossy = false) {
        commands.push_back({opcode, address, data, std::move(done), lossy});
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
        } else if (command_open && commands.front().lossy && now - command_sent > 30 * US) {
            // The reply to a write that resets usb can be lost, so wait, then
            // drop whatever came back
            Command c = commands.front();
            commands.pop_front();
            command_open = false;
            usb_from_fpga.clear();
            lost_replies++;
            if (c.done) c.done(0xFF, 0);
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

    // Disturbance
    bool disturbance = !o.disturb.empty() && o.disturb != "clock_drift";
    uint64_t disturb_at = 0, disturb_time = 0, disturb_end = 0, reset_cleared_time = 0;
    bool disturb_over = false, reset_seen = false;

    static double triangle(uint64_t time, double period_us, double start) {
        double phase = std::fmod(double(time) / (period_us * US), 1.0);
        return start * (1.0 - 2.0 * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase));
    }

    uint64_t rx_half() const {
        double ppm = o.disturb == "clock_drift" ? REF_PPM + triangle(now, RX_SWEEP_US, -DRIFT_PPM) : RX_PPM;
        return uint64_t(std::llround(4.0e6 * (1.0 + ppm * 1e-6)));
    }

    uint64_t usb_half() const {
        double ppm = o.disturb == "clock_drift" ? REF_PPM + triangle(now, USB_SWEEP_US, DRIFT_PPM) : USB_PPM;
        return uint64_t(std::llround(5.0e6 * (1.0 + ppm * 1e-6)));
    }

    // Pulse one domain's reset, then wait for RESET_STATUS to clear
    std::function<void(uint32_t, uint32_t)> reset_poll;

    void reset_domain() {
        static const std::map<std::string, int> bits = {
            {"reset_core", 0}, {"reset_mem", 1}, {"reset_tx", 2}, {"reset_rx", 3}, {"reset_usb", 4}};
        auto found = bits.find(o.disturb);
        if (found == bits.end()) {
            fail("no disturbance named " + o.disturb);
            return;
        }
        int bit = found->second;
        reset_poll = [this, bit](uint32_t status, uint32_t value) {
            if (status == 0 && (value & (1u << bit))) reset_seen = true;
            bool over = reset_seen || bit == 4 || now - disturb_time > 20 * US;
            if (status == 0 && !(value & (1u << bit)) && over) {
                reset_cleared_time = now;
                fprintf(stderr, "rate: RESET_STATUS clear at %.3f us\n", double(now) / US);
                return;
            }
            reg(OP_READ, RESET_STATUS, 0, reset_poll, bit == 4);
        };

        // A usb reset loses the command in flight, so its write and the
        // reads that follow it are sent again after a time-out
        reg(OP_WRITE, RESET_CONTROL, 1u << bit, [this, bit](uint32_t status, uint32_t) {
            if (status != 0 && bit != 4) fail("RESET_CONTROL write refused");
            reg(OP_READ, RESET_STATUS, 0, reset_poll, bit == 4);
        }, bit == 4);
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

    // Host tool session in a child process, one command a line
    FILE* tool_in = nullptr;
    FILE* tool_out = nullptr;
    pid_t tool_pid = 0;
    bool tool_fresh = true, tool_waiting = false, tool_idle = false;
    uint64_t tool_asked = 0;
    std::map<std::string, double> tool_results;

    struct Abort {
        uint32_t old_stream, stream, code, block;
        std::string kind;
        uint64_t time, status_time;
    };
    std::vector<Abort> aborts;
    uint64_t cut_frames = 0, lost_frames = 0, bad_frames = 0, host_requests = 0;
    uint64_t bad_allowed_from = 0, bad_allowed_until = 0;
    int bad_allowed = 0;

    bool tool_in_used = false;

    void tool_start(const std::string& script, const std::string& job_dir) {
        tool_in_used = true;
        int down[2], up[2];
        if (pipe(down) || pipe(up)) {
            fprintf(stderr, "rate: no pipe for the host tool\n");
            exit(2);
        }
        tool_pid = fork();
        if (tool_pid == 0) {
            dup2(down[0], 0);
            dup2(up[1], 1);
            close(down[0]);
            close(down[1]);
            close(up[0]);
            close(up[1]);
            execlp("python3", "python3", script.c_str(), "--job", job_dir.c_str(), (char*)nullptr);
            _exit(127);
        }
        close(down[0]);
        close(up[1]);
        tool_in = fdopen(down[1], "w");
        tool_out = fdopen(up[0], "r");
    }

    void tool_call(const std::string& command) {
        if (!tool_out) return;
        fprintf(tool_in, "%s\n", command.c_str());
        fflush(tool_in);
        char* line = nullptr;
        size_t capacity = 0;
        ssize_t length;
        while ((length = getline(&line, &capacity, tool_out)) > 0) {
            std::string reply(line, length);
            while (!reply.empty() && (reply.back() == '\n' || reply.back() == '\r')) reply.pop_back();
            if (reply == ".") break;
            tool_reply(reply);
        }
        free(line);
        if (length <= 0) {
            fail("the host tool session ended");
            fclose(tool_out);
            tool_out = nullptr;
        }
    }

    std::string stamp() const { return std::to_string(now / 1000); }

    void bad_frame(const std::string& reason) {
        bad_frames++;
        bool allowed = now >= bad_allowed_from && now <= bad_allowed_until && bad_allowed > 0;
        fprintf(stderr, "rate: bad frame from the device at %.3f us: %s%s\n", double(now) / US, reason.c_str(),
                allowed ? " (cut by the disturbance)" : "");
        if (allowed) bad_allowed--;
        else fail("bad frame from the device: " + reason);
    }

    void tool_reply(const std::string& reply) {
        char kind = reply[0];
        std::string rest = reply.size() > 2 ? reply.substr(2) : "";
        if (kind == 'f') {
            std::vector<uint8_t> wire(8, 0x55);
            wire[7] = 0xD5;
            for (size_t i = 0; i + 1 < rest.size(); i += 2) wire.push_back(uint8_t(std::stoul(rest.substr(i, 2), nullptr, 16)));
            const uint8_t* p = wire.data() + 8 + MAC_HEADER_BYTES;
            size_t payload = get16(p + 22);
            if (p[0] == TYPE_INPUT) {
                input_frames++;
                input_payload += payload;
                if (now < window_end) window_input += payload;
            } else if (p[0] == TYPE_ACK) {
                ack_frames++;
            }
            rx_queue.push_back(std::move(wire));
        } else if (kind == 'k') {
            unsigned long number, source, length, compressed;
            sscanf(rest.c_str(), "%lu %lu %lu %lu", &number, &source, &length, &compressed);
            checked++;
            checked_bytes += length;
            last_check_time = now;
            if (!first_check_time) {
                first_check_time = now;
                first_check_bytes = checked_bytes;
            }
            if (now < window_end) {
                window_checked_bytes = checked_bytes;
                last_window_check_time = now;
            }
        } else if (kind == 'x') {
            fail(rest);
        } else if (kind == 'a') {
            Abort abort;
            char name[16] = "";
            sscanf(rest.c_str(), "%u %u %u %u %15s", &abort.old_stream, &abort.stream, &abort.code, &abort.block, name);
            abort.kind = name;
            abort.time = now;
            abort.status_time = 0;
            aborts.push_back(abort);
            fprintf(stderr, "rate: abort seen at %.3f us in a %s frame: stream %u to %u, code %u, last committed block %u\n",
                    double(now) / US, name, abort.old_stream, abort.stream, abort.code, abort.block);
            char text[128];
            if (abort.code == 0) {
                snprintf(text, sizeof text, "stream %u first seen in a %s frame with code 0", abort.stream, name);
                fail(text);
            } else if (o.expect_code == 0) {
                snprintf(text, sizeof text, "abort with code %u where none is expected", abort.code);
                fail(text);
            } else if (int(abort.code) != o.expect_code) {
                snprintf(text, sizeof text, "abort with code %u where code %d is expected", abort.code, o.expect_code);
                fail(text);
            } else if (aborts.size() > 1) {
                snprintf(text, sizeof text, "abort %zu with code %u, one expected", aborts.size(), abort.code);
                fail(text);
            } else if (uint16_t(abort.old_stream + 1) != abort.stream) {
                snprintf(text, sizeof text, "stream %u follows stream %u, so an abort went unreported", abort.stream,
                         abort.old_stream);
                fail(text);
            }
        } else if (kind == 's') {
            unsigned stream, code, block;
            sscanf(rest.c_str(), "%u %u %u", &stream, &code, &block);
            status_frames++;
            for (Abort& abort : aborts)
                if (abort.stream == stream && !abort.status_time) {
                    abort.status_time = now;
                    if (code != abort.code) {
                        char text[128];
                        snprintf(text, sizeof text, "status frame of stream %u with code %u after an abort with code %u",
                                 stream, code, abort.code);
                        fail(text);
                    }
                }
            if (code) fprintf(stderr, "rate: status frame at %.3f us: stream %u code %u block %u\n", double(now) / US,
                              stream, code, block);
        } else if (kind == 'b') {
            bad_frame(rest);
        } else if (kind == 'r') {
            host_requests++;
            fprintf(stderr, "rate: host tool at %.3f us: %s\n", double(now) / US, rest.c_str());
        } else if (kind == 'w') {
            tool_waiting = true;
        } else if (kind == 'i') {
            tool_idle = true;
        } else if (kind == 'z') {
            char name[64];
            double value;
            if (sscanf(rest.c_str(), "%63s %lf", name, &value) == 2) tool_results[name] = value;
        } else {
            fail("host tool reply not understood: " + reply);
        }
    }

    // Ask the session for frames at a frame boundary, at once after any
    // change and otherwise every 2 us
    void tool_send() {
        if (!tool_fresh && now - tool_asked < 2 * US) return;
        tool_asked = now;
        size_t before = rx_queue.size();
        tool_waiting = false;
        tool_call("n " + stamp() + " 2");
        tool_fresh = rx_queue.size() > before;
        if (tool_waiting && sending && !input_closed) {
            if (!starved_since) starved_since = now;
            if (!first_starved) first_starved = now;
        } else if (tool_fresh && starved_since) {
            starved_total += now - starved_since;
            starved_since = 0;
        }
    }

    void tool_receive(const uint8_t* frame, size_t length) {
        if (length >= MAC_HEADER_BYTES + HEADER_BYTES) {
            const uint8_t* p = frame + MAC_HEADER_BYTES;
            uint64_t wire_bytes = std::max<size_t>(length, FRAME_MIN + 4) + 8 + GAP_BYTES;
            size_t payload = get16(p + 22);
            if (p[0] == TYPE_OUTPUT) {
                if (!output_frames) first_output_time = now;
                output_frames++;
                output_payload += payload;
                output_wire += wire_bytes;
                if (now < window_end) {
                    window_output += payload;
                    window_output_wire += wire_bytes;
                }
            } else if (p[0] == TYPE_CREDIT) {
                credit_frames++;
            }
        }
        std::string command = "r " + stamp() + " ";
        static const char digits[] = "0123456789abcdef";
        for (size_t i = 0; i < length; i++) {
            command += digits[frame[i] >> 4];
            command += digits[frame[i] & 15];
        }
        tool_call(command);
        tool_fresh = true;
    }

    void tool_finish() {
        if (!tool_out) return;
        tool_call("q " + stamp());
        fclose(tool_in);
        fclose(tool_out);
        tool_out = nullptr;
        int status = 0;
        waitpid(tool_pid, &status, 0);
    }

    void host_receive(const std::vector<uint8_t>& wire) {
        size_t start = 0;
        while (start < wire.size() && wire[start] == 0x55) start++;
        if (start == wire.size() || wire[start] != 0xD5) {
            if (tool_in) bad_frame("transmit frame without a preamble");
            else fail("transmit frame without a preamble");
            return;
        }
        const uint8_t* frame = wire.data() + start + 1;
        size_t length = wire.size() - start - 1;
        if (tool_in) {
            tool_receive(frame, length);
            return;
        }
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
    top->pll_unlock = 0;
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

    if (!o.host_tool.empty()) tool_start(o.host_tool, o.job);
    uint64_t next_ref = REF_HALF, next_rx = rx_half(), next_usb = usb_half();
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
            next_rx += rx_half();
        }
        if (usb_edge) {
            top->usb_clk = !top->usb_clk;
            next_usb += usb_half();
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

        // Disturbance in mid-run, once a frame is on the wire each way
        if (disturbance && phase >= RUNNING && !disturb_time && now >= disturb_at && rx_busy && tx_in_frame) {
            if (o.disturb == "rx_clock_loss") {
                // Stop the receive clock low, at its next falling edge
                if (rx_edge && !top->rgmii_rxc) {
                    disturb_time = now;
                    disturb_end = now + uint64_t(o.for_us * US);
                    next_rx = disturb_end;
                    cut_input();
                }
            } else {
                disturb_time = now;
                disturb_end = now + uint64_t(o.for_us * US);
                if (o.disturb == "link_loss") {
                    link_down = true;
                    cut_input();
                } else if (o.disturb.rfind("lock_loss", 0) == 0) {
                    top->pll_unlock = 1;
                } else {
                    reset_domain();
                }
                if (o.disturb == "reset_tx" || o.disturb == "reset_mem" || o.disturb.rfind("lock_loss", 0) == 0) {
                    bad_allowed_from = now;
                    bad_allowed_until = disturb_end + 100 * US;
                    bad_allowed = 1;
                }
            }
            if (disturb_time)
                fprintf(stderr, "rate: %s at %.3f us, %.3f us after the host started\n", o.disturb.c_str(),
                        double(now) / US, double(now - window_start) / US);
        }
        if (disturb_time && !disturb_over && now >= disturb_end) {
            disturb_over = true;
            link_down = false;
            top->pll_unlock = 0;
            if (o.for_us > 0.0) fprintf(stderr, "rate: %s ends at %.3f us\n", o.disturb.c_str(), double(now) / US);
        }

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
                            disturb_at = now + uint64_t(o.at_us * US);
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
            if (tool_in && now >= window_end && !input_closed) {
                tool_call("c " + stamp());
                close_input();
                tool_fresh = true;
            }
            if (!tool_in && now >= window_end && !input_closed && send_offset == 0) close_input();
            bool drained = tool_in ? tool_idle : output_next == next_block && !out_open;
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
                if (tool_in)
                    snprintf(text, sizeof text, "%lu blocks checked, %.0f outstanding when the drain time ran out",
                             (unsigned long)checked, tool_results.count("host_outstanding") ? tool_results["host_outstanding"] : -1.0);
                else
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
    tool_finish();

    // Expected abort and its status frame
    if (o.expect_code && aborts.empty() && failures.empty()) {
        char text[64];
        snprintf(text, sizeof text, "no abort where code %d is expected", o.expect_code);
        fail(text);
    }
    for (const Abort& abort : aborts)
        if (!abort.status_time) {
            char text[96];
            snprintf(text, sizeof text, "no status frame for stream %u after its abort", abort.stream);
            fail(text);
        }
    if (disturbance && !disturb_time) fail("the disturbance never started");

    // The receive abort register counts every abort and keeps the last code
    if (tool_in_used && final_registers.count("rx_abort")) {
        uint32_t expected = o.expect_code ? 0x100u | uint32_t(o.expect_code) : 0u;
        if ((final_registers["rx_abort"] & 0xFFFF) != expected) {
            char text[96];
            snprintf(text, sizeof text, "receive ABORT register reads 0x%04X, 0x%04X expected",
                     final_registers["rx_abort"] & 0xFFFF, expected);
            fail(text);
        }
    }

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
    if (!o.disturb.empty()) {
        printf("result disturbance %s\n", o.disturb.c_str());
        printf("result disturb_us %.3f\n", disturb_time ? double(disturb_time - window_start) / US : -1.0);
        printf("result disturb_end_us %.3f\n", disturb_over ? double(disturb_end - window_start) / US : -1.0);
        printf("result reset_cleared_us %.3f\n", reset_cleared_time ? double(reset_cleared_time - window_start) / US : -1.0);
    }
    for (auto& [name, value] : tool_results) printf("result %s %.0f\n", name.c_str(), value);
    printf("result bad_frames %lu\n", (unsigned long)bad_frames);
    printf("result cut_frames %lu\n", (unsigned long)cut_frames);
    printf("result lost_frames %lu\n", (unsigned long)lost_frames);
    printf("result host_requests %lu\n", (unsigned long)host_requests);
    printf("result lost_replies %lu\n", (unsigned long)lost_replies);
    printf("result aborts %zu\n", aborts.size());
    for (size_t i = 0; i < aborts.size(); i++)
        printf("result abort_%zu %u %u %u %.3f %.3f %s\n", i, aborts[i].code, aborts[i].stream, aborts[i].block,
               double(aborts[i].time - window_start) / US,
               aborts[i].status_time ? double(aborts[i].status_time - window_start) / US : -1.0, aborts[i].kind.c_str());
    if (top->sdram_errors > uint32_t(o.sdram_errors_allowed)) fail("SDRAM model flagged illegal commands");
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
        else if (arg == "--host-tool") o.host_tool = value();
        else if (arg == "--disturb") o.disturb = value();
        else if (arg == "--at-us") o.at_us = std::stod(value());
        else if (arg == "--for-us") o.for_us = std::stod(value());
        else if (arg == "--expect-code") o.expect_code = std::stoi(value());
        else if (arg == "--sdram-errors-allowed") o.sdram_errors_allowed = std::stoi(value());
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
