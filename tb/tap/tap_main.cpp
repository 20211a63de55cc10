// Virtual network device harness

#include <algorithm>
#include <atomic>
#include <chrono>
#include <csignal>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include <endian.h>
#include <fcntl.h>
#include <linux/if.h>
#include <linux/if_tun.h>
#include <poll.h>
#include <sys/ioctl.h>
#include <sys/mman.h>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>
#include <unistd.h>
#include <zlib.h>

#include "Vrate_top.h"
#include "verilated.h"

namespace {

// Times in femtoseconds, the precision of the harness
constexpr uint64_t PS = 1000ULL;
constexpr uint64_t NS = 1000ULL * PS;
constexpr uint64_t US = 1000ULL * NS;
constexpr uint64_t MS = 1000ULL * US;

// Board clocks with the offsets of the line-rate runs
constexpr uint64_t REF_HALF = 20000400ULL;  // 25 MHz +20 ppm
constexpr uint64_t RX_HALF = 4000180ULL;    // 125 MHz +45 ppm
constexpr uint64_t USB_HALF = 4999700ULL;   // 100 MHz -60 ppm

constexpr size_t FRAME_MIN = 60;
constexpr size_t FRAME_MAX = 1518;
constexpr int GAP_BYTES = 12;
constexpr size_t BRIDGE_HELD_MAX = 1 << 20;

std::atomic<bool> stopping{false};
volatile std::sig_atomic_t signalled = 0;

void on_signal(int number) {
    signalled = number;
    stopping = true;
}

double wall_seconds() {
    static const auto start = std::chrono::steady_clock::now();
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

struct Options {
    std::string tap = "tap0";
    std::string bridge;
    std::string sim_clock;
    std::string pcap;
    double limit_ms = 0.0;
    double progress_ms = 1.0;
    bool stdin_stop = true;
};

// Frames read from the TAP device by their own thread, so that the kernel
// queue never overflows while the simulator is between two polls
class TapDevice {
  public:
    bool open_device(const std::string& name, std::string& reason) {
        fd = ::open("/dev/net/tun", O_RDWR | O_CLOEXEC);
        if (fd < 0) {
            reason = std::string("cannot open /dev/net/tun: ") + strerror(errno);
            return false;
        }
        struct ifreq request;
        memset(&request, 0, sizeof request);
        request.ifr_flags = IFF_TAP | IFF_NO_PI;
        strncpy(request.ifr_name, name.c_str(), IFNAMSIZ - 1);
        if (ioctl(fd, TUNSETIFF, &request) < 0) {
            reason = "cannot attach to TAP device " + name + ": " + strerror(errno);
            return false;
        }
        reader = std::thread([this] { read_loop(); });
        return true;
    }

    void close_device() {
        if (reader.joinable()) reader.join();
        if (fd >= 0) ::close(fd);
    }

    bool take(std::vector<uint8_t>& frame) {
        if (!waiting.load(std::memory_order_relaxed)) return false;
        std::lock_guard<std::mutex> lock(mutex);
        if (queue.empty()) return false;
        frame = std::move(queue.front());
        queue.pop_front();
        waiting = queue.size();
        return true;
    }

    bool send(const uint8_t* data, size_t length) {
        return ::write(fd, data, length) == ssize_t(length);
    }

    size_t queued() {
        std::lock_guard<std::mutex> lock(mutex);
        return queue.size();
    }

    size_t peak_queue = 0;

  private:
    int fd = -1;
    std::thread reader;
    std::mutex mutex;
    std::deque<std::vector<uint8_t>> queue;
    std::atomic<size_t> waiting{0};

    void read_loop() {
        std::vector<uint8_t> buffer(65536);
        while (!stopping) {
            struct pollfd entry = {fd, POLLIN, 0};
            if (poll(&entry, 1, 100) <= 0) continue;
            ssize_t length = ::read(fd, buffer.data(), buffer.size());
            if (length <= 0) continue;
            std::lock_guard<std::mutex> lock(mutex);
            queue.emplace_back(buffer.begin(), buffer.begin() + length);
            peak_queue = std::max(peak_queue, queue.size());
            waiting = queue.size();
        }
    }
};

// Bridge chip's host side on a Unix-domain stream socket, one client at a time
class BridgeSocket {
  public:
    bool listen_at(const std::string& path, std::string& reason) {
        this->path = path;
        listener = socket(AF_UNIX, SOCK_STREAM | SOCK_CLOEXEC, 0);
        struct sockaddr_un address;
        memset(&address, 0, sizeof address);
        address.sun_family = AF_UNIX;
        if (path.size() >= sizeof address.sun_path) {
            reason = "bridge socket path too long: " + path;
            return false;
        }
        strncpy(address.sun_path, path.c_str(), sizeof address.sun_path - 1);
        ::unlink(path.c_str());
        if (bind(listener, (struct sockaddr*)&address, sizeof address) < 0 || listen(listener, 4) < 0) {
            reason = "cannot listen on " + path + ": " + strerror(errno);
            return false;
        }
        server = std::thread([this] { serve(); });
        return true;
    }

    void close_socket() {
        if (server.joinable()) server.join();
        if (listener >= 0) {
            ::close(listener);
            ::unlink(path.c_str());
        }
    }

    // Words toward the FPGA
    size_t take(std::deque<uint32_t>& words) {
        if (!arrived.load(std::memory_order_relaxed)) return 0;
        std::lock_guard<std::mutex> lock(mutex);
        size_t count = incoming.size();
        words.insert(words.end(), incoming.begin(), incoming.end());
        incoming.clear();
        arrived = 0;
        return count;
    }

    // Words from the FPGA, sent without blocking the simulator
    void put(uint32_t word) {
        for (int i = 0; i < 4; i++) outgoing.push_back(uint8_t(word >> (8 * i)));
    }

    void flush() {
        std::lock_guard<std::mutex> lock(send_mutex);
        int client = connected.load();
        if (client < 0) {
            dropped_bytes += outgoing.size() - sent_offset;
            outgoing.clear();
            sent_offset = 0;
            return;
        }
        while (sent_offset < outgoing.size()) {
            ssize_t count = ::send(client, outgoing.data() + sent_offset, outgoing.size() - sent_offset,
                                   MSG_DONTWAIT | MSG_NOSIGNAL);
            if (count <= 0) break;
            sent_offset += size_t(count);
        }
        if (sent_offset == outgoing.size() || sent_offset > 65536) {
            outgoing.erase(outgoing.begin(), outgoing.begin() + sent_offset);
            sent_offset = 0;
        }
    }

    size_t held() const { return outgoing.size() - sent_offset; }

    uint64_t clients = 0, dropped_bytes = 0, partial_words = 0;

  private:
    std::string path;
    int listener = -1;
    std::atomic<int> connected{-1};
    std::thread server;
    std::mutex mutex, send_mutex;
    std::vector<uint32_t> incoming;
    std::atomic<size_t> arrived{0};
    std::vector<uint8_t> outgoing;
    size_t sent_offset = 0;

    void serve() {
        while (!stopping) {
            struct pollfd entry = {listener, POLLIN, 0};
            if (poll(&entry, 1, 100) <= 0) continue;
            int client = accept4(listener, nullptr, nullptr, SOCK_CLOEXEC);
            if (client < 0) continue;
            clients++;
            connected = client;
            fprintf(stderr, "tap: bridge client %lu connected\n", (unsigned long)clients);
            receive(client);

            // Close under the send lock, so that flush never writes to a reused descriptor
            std::lock_guard<std::mutex> lock(send_mutex);
            connected = -1;
            ::close(client);
        }
    }

    void receive(int client) {
        uint8_t buffer[4096];
        size_t carry = 0;
        uint8_t partial[4];
        while (!stopping) {
            struct pollfd entry = {client, POLLIN, 0};
            if (poll(&entry, 1, 100) <= 0) continue;
            ssize_t length = ::recv(client, buffer, sizeof buffer, 0);
            if (length <= 0) break;
            std::lock_guard<std::mutex> lock(mutex);
            for (ssize_t i = 0; i < length; i++) {
                partial[carry++] = buffer[i];
                if (carry == 4) {
                    incoming.push_back(uint32_t(partial[0]) | uint32_t(partial[1]) << 8 | uint32_t(partial[2]) << 16 |
                                       uint32_t(partial[3]) << 24);
                    carry = 0;
                }
            }
            arrived = incoming.size();
        }
        if (carry) partial_words++;
    }
};

// Simulated picoseconds in an 8-byte file, little-endian, rewritten in place
class SimClock {
  public:
    bool open_file(const std::string& path, std::string& reason) {
        int fd = ::open(path.c_str(), O_RDWR | O_CREAT | O_CLOEXEC, 0644);
        if (fd < 0 || ftruncate(fd, 8) < 0) {
            reason = "cannot write the sim clock " + path + ": " + strerror(errno);
            return false;
        }
        void* map = mmap(nullptr, 8, PROT_READ | PROT_WRITE, MAP_SHARED, fd, 0);
        ::close(fd);
        if (map == MAP_FAILED) {
            reason = "cannot map the sim clock " + path + ": " + strerror(errno);
            return false;
        }
        word = static_cast<uint64_t*>(map);
        return true;
    }

    // One aligned 8-byte store, so that a reader never sees half a value
    void set(uint64_t picoseconds) {
        if (word) __atomic_store_n(word, htole64(picoseconds), __ATOMIC_RELEASE);
    }

  private:
    uint64_t* word = nullptr;
};

// Frames of both directions with simulated time stamps (nanosecond pcap)
class Capture {
  public:
    bool open_file(const std::string& path, std::string& reason) {
        file = fopen(path.c_str(), "wb");
        if (!file) {
            reason = "cannot write " + path + ": " + strerror(errno);
            return false;
        }
        const uint32_t header[6] = {0xA1B23C4D, 0x00040002, 0, 0, 65535, 1};
        fwrite(header, sizeof header, 1, file);
        return true;
    }

    void add(uint64_t femtoseconds, const uint8_t* data, size_t length) {
        if (!file) return;
        uint64_t nanoseconds = femtoseconds / NS;
        const uint32_t record[4] = {uint32_t(nanoseconds / 1000000000ULL), uint32_t(nanoseconds % 1000000000ULL),
                                    uint32_t(length), uint32_t(length)};
        fwrite(record, sizeof record, 1, file);
        fwrite(data, 1, length, file);
    }

    void close_file() {
        if (file) fclose(file);
        file = nullptr;
    }

  private:
    FILE* file = nullptr;
};

class Harness {
  public:
    Harness(const Options& options, Vrate_top* top, VerilatedContext* context)
        : o(options), top(top), context(context) {}

    int main();

  private:
    const Options& o;
    Vrate_top* top;
    VerilatedContext* context;
    uint64_t now = 0;
    TapDevice tap;
    BridgeSocket bridge;
    SimClock clock;
    Capture capture;
    std::vector<std::string> failures;

    void fail(const std::string& message) {
        if (failures.size() < 20) fprintf(stderr, "tap: FAIL at %.3f us: %s\n", double(now) / US, message.c_str());
        failures.push_back(message);
    }

    // Receive wire toward the device
    std::vector<uint8_t> rx_frame;
    size_t rx_index = 0;
    int rx_gap = GAP_BYTES;
    bool rx_busy = false;
    uint8_t rx_byte = 0xDD;
    bool rx_valid = false;
    uint64_t frames_in = 0, bytes_in = 0, frames_long = 0;

    bool rx_load() {
        std::vector<uint8_t> frame;
        if (!tap.take(frame)) return false;
        capture.add(now, frame.data(), frame.size());
        if (frame.size() > FRAME_MAX - 4) frames_long++;
        if (frame.size() < FRAME_MIN) frame.resize(FRAME_MIN, 0);
        uint32_t crc = crc32(0, frame.data(), frame.size());
        rx_frame.assign(8, 0x55);
        rx_frame[7] = 0xD5;
        rx_frame.insert(rx_frame.end(), frame.begin(), frame.end());
        for (int i = 0; i < 4; i++) rx_frame.push_back(uint8_t(crc >> (8 * i)));
        frames_in++;
        bytes_in += frame.size();
        return true;
    }

    void rx_next_byte() {
        if (!rx_busy && rx_gap >= GAP_BYTES && rx_load()) {
            rx_index = 0;
            rx_busy = true;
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
    bool tx_rise_enable = false;
    bool tx_in_frame = false;
    std::vector<uint8_t> tx_frame;
    uint64_t frames_out = 0, bytes_out = 0, frames_bad = 0;

    void tx_edge(bool rising) {
        if (rising) {
            tx_rise = top->rgmii_txd;
            tx_rise_enable = top->rgmii_tx_ctl;
            return;
        }
        if (tx_rise_enable) {
            if (!top->rgmii_tx_ctl) fail("TX_ER on the transmit wire");
            tx_frame.push_back(uint8_t(tx_rise | (top->rgmii_txd << 4)));
            tx_in_frame = true;
        } else if (tx_in_frame) {
            tx_in_frame = false;
            tx_deliver();
            tx_frame.clear();
        }
    }

    // Strip preamble and FCS as the PHY and the host's MAC do, and drop a bad frame
    void tx_deliver() {
        size_t start = 0;
        while (start < tx_frame.size() && tx_frame[start] == 0x55) start++;
        if (start == tx_frame.size() || tx_frame[start] != 0xD5) {
            frames_bad++;
            fail("transmit frame without a preamble");
            return;
        }
        const uint8_t* frame = tx_frame.data() + start + 1;
        size_t length = tx_frame.size() - start - 1;
        if (length < FRAME_MIN + 4) {
            frames_bad++;
            fail("runt frame from the device");
            return;
        }
        uint32_t crc = crc32(0, frame, length - 4);
        uint32_t fcs = frame[length - 4] | frame[length - 3] << 8 | frame[length - 2] << 16 |
                       uint32_t(frame[length - 1]) << 24;
        if (crc != fcs) {
            frames_bad++;
            fail("bad FCS on a frame from the device");
            return;
        }
        capture.add(now, frame, length - 4);
        if (!tap.send(frame, length - 4)) fail(std::string("TAP write failed: ") + strerror(errno));
        frames_out++;
        bytes_out += length - 4;
    }

    // Bridge chip FIFOs
    std::deque<uint32_t> usb_to_fpga;
    uint64_t usb_words_in = 0, usb_words_out = 0;
    uint64_t usb_cycles = 0, usb_last_flush = 0;

    // Sample the strobes as the bridge chip does, before its clock edge
    void usb_before_rise() {
        if (!top->usb_wr_n && !top->usb_txe_n) {
            bridge.put(top->usb_data_bus);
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
        usb_cycles++;
        bridge.take(usb_to_fpga);
        if (bridge.held() && (usb_cycles - usb_last_flush >= 16 || bridge.held() >= 4096)) {
            bridge.flush();
            usb_last_flush = usb_cycles;
        }
        top->usb_txe_n = bridge.held() >= BRIDGE_HELD_MAX;
        top->usb_rxf_n = usb_to_fpga.empty();
        top->usb_data_drive = usb_to_fpga.empty() ? 0 : usb_to_fpga.front();
    }

    void progress(double started);
};

void Harness::progress(double started) {
    double wall = wall_seconds() - started;
    fprintf(stderr,
            "tap: %.3f ms simulated in %.0f s, %lu frames in, %lu out, %lu bridge words in, %lu out, %zu frames waiting\n",
            double(now) / MS, wall, (unsigned long)frames_in, (unsigned long)frames_out, (unsigned long)usb_words_in,
            (unsigned long)usb_words_out, tap.queued());
}

int Harness::main() {
    std::string reason;
    if (!tap.open_device(o.tap, reason) || !bridge.listen_at(o.bridge, reason) ||
        (!o.sim_clock.empty() && !clock.open_file(o.sim_clock, reason)) ||
        (!o.pcap.empty() && !capture.open_file(o.pcap, reason))) {
        stopping = true;
        fprintf(stderr, "tap: %s\n", reason.c_str());
        tap.close_device();
        bridge.close_socket();
        return 2;
    }
    clock.set(0);
    fprintf(stderr, "tap: attached to %s, bridge on %s\n", o.tap.c_str(), o.bridge.c_str());

    // Stop at the end of standard input
    if (o.stdin_stop)
        std::thread([] {
            char buffer[256];
            while (::read(0, buffer, sizeof buffer) > 0) {}
            stopping = true;
        }).detach();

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
    top->eval();

    uint64_t next_ref = REF_HALF, next_rx = RX_HALF, next_usb = USB_HALF;
    uint64_t reset_release = 2 * US;
    bool released = false;
    uint64_t next_clock = 0;
    uint64_t progress_step = uint64_t(o.progress_ms * MS);
    uint64_t next_progress = progress_step;
    uint64_t limit = uint64_t(o.limit_ms * MS);
    double started = wall_seconds();
    bool model_clk_last = false;
    uint64_t sdram_commands = 0;

    while (!stopping) {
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
        top->eval();

        if (top->rgmii_txc != txc_last) {
            txc_last = top->rgmii_txc;
            tx_edge(txc_last);
        }
        if (top->sdram_model_clk != model_clk_last) {
            model_clk_last = top->sdram_model_clk;
            sdram_commands += model_clk_last;
        }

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

        if (now >= next_clock) {
            clock.set(now / PS);
            next_clock = now + 100 * NS;
        }
        if (now >= next_progress) {
            progress(started);
            next_progress += progress_step;
        }
        if (top->sdram_errors && failures.empty()) fail("SDRAM model flagged illegal commands");
        if (limit && now >= limit) {
            char text[80];
            snprintf(text, sizeof text, "simulated time limit of %.1f ms reached", o.limit_ms);
            fail(text);
            break;
        }
    }
    clock.set(now / PS);
    bridge.flush();
    stopping = true;
    tap.close_device();
    bridge.close_socket();
    capture.close_file();
    double wall = wall_seconds() - started;
    if (signalled) fprintf(stderr, "tap: stopped by signal %d\n", int(signalled));
    progress(started);

    // Summary
    printf("result simulated_us %.1f\n", double(now) / US);
    printf("result wall_s %.1f\n", wall);
    printf("result frames_in %lu\n", (unsigned long)frames_in);
    printf("result bytes_in %lu\n", (unsigned long)bytes_in);
    printf("result frames_out %lu\n", (unsigned long)frames_out);
    printf("result bytes_out %lu\n", (unsigned long)bytes_out);
    printf("result frames_bad %lu\n", (unsigned long)frames_bad);
    printf("result frames_long %lu\n", (unsigned long)frames_long);
    printf("result tap_peak_queue %zu\n", tap.peak_queue);
    printf("result bridge_clients %lu\n", (unsigned long)bridge.clients);
    printf("result bridge_words_in %lu\n", (unsigned long)usb_words_in);
    printf("result bridge_words_out %lu\n", (unsigned long)usb_words_out);
    printf("result bridge_dropped_bytes %lu\n", (unsigned long)bridge.dropped_bytes);
    printf("result bridge_partial_words %lu\n", (unsigned long)bridge.partial_words);
    printf("result sdram_clocks %lu\n", (unsigned long)sdram_commands);
    printf("result sdram_errors %u\n", top->sdram_errors);
    printf("result failures %zu\n", failures.size());
    for (auto& message : failures) printf("failure %s\n", message.c_str());
    fflush(stdout);
    return failures.empty() ? 0 : 1;
}

Options parse(int argc, char** argv) {
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                fprintf(stderr, "tap: %s needs a value\n", arg.c_str());
                exit(2);
            }
            return argv[++i];
        };
        if (arg == "--tap") o.tap = value();
        else if (arg == "--bridge") o.bridge = value();
        else if (arg == "--sim-clock") o.sim_clock = value();
        else if (arg == "--pcap") o.pcap = value();
        else if (arg == "--limit-ms") o.limit_ms = std::stod(value());
        else if (arg == "--progress-ms") o.progress_ms = std::stod(value());
        else if (arg == "--ignore-stdin") o.stdin_stop = false;
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            fprintf(stderr,
                    "usage: tap_sim --bridge PATH [--tap NAME] [--sim-clock PATH] [--pcap PATH] [--limit-ms MS]\n"
                    "               [--progress-ms MS] [--ignore-stdin]\n");
            exit(2);
        }
    }
    if (o.bridge.empty()) {
        fprintf(stderr, "tap: --bridge PATH is needed\n");
        exit(2);
    }
    if (o.progress_ms <= 0.0) o.progress_ms = 1.0;
    return o;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    struct sigaction action;
    memset(&action, 0, sizeof action);
    action.sa_handler = on_signal;
    sigaction(SIGINT, &action, nullptr);
    sigaction(SIGTERM, &action, nullptr);
    signal(SIGPIPE, SIG_IGN);
    wall_seconds();

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vrate_top>(context.get(), "top");
    Harness harness(options, top.get(), context.get());
    int status = harness.main();
    top->final();
    return status;
}
