// Delay unit testbench
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "Vdelay_unit.h"
#include "verilated.h"
#include "delay_reference.h"

namespace {

const int kLatency = 6;          // run_start to the first d_valid
const int kRunSpacing = 264;     // closest legal run_start spacing
const int kTableLimit = 2000;
const int kSetupLimit = 256;
const double kBound = 1.0 / 16 + 1.0 / 256;

std::string broken;              // check whose golden is deliberately wrong
int passed = 0;
int failed = 0;

struct Bench {
    Vdelay_unit* top;
    long cycle = 0;

    explicit Bench(VerilatedContext* context) : top(new Vdelay_unit(context)) {
        top->clk = 0;
        top->rst = 1;
        top->frame_start = 0;
        top->setup_start = 0;
        top->run_start = 0;
        top->eval();
    }

    void tick() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        cycle++;
    }

    int delay(int element, int phase) const {
        int bit = (2 * element + phase) * 14;
        uint64_t word = top->d_delay[bit / 32];
        if (bit / 32 + 1 < 56) word |= static_cast<uint64_t>(top->d_delay[bit / 32 + 1]) << 32;
        int value = static_cast<int>((word >> (bit % 32)) & 0x3FFF);
        return value >= 0x2000 ? value - 0x4000 : value;
    }
};

struct Result {
    long values = 0;
    long mismatches = 0;
    long geometry_checked = 0;
    long geometry_misses = 0;
    double geometry_worst = 0;
    int framing_errors = 0;
    int table_cycles = 0;
    bool busy_dropped = false;
    int setup_worst = 0;
    int lines_seen = 0;
    std::string first_error;
    std::string first_mismatch;

    void error(const std::string& text) {
        if (first_error.empty()) first_error = text;
    }
};

// Follows the outputs of one run after every clock
struct Monitor {
    long start_cycle = -1;
    int line = 0;
    int index = 0;
    bool active = false;

    void expect(long cycle, int run_line) {
        start_cycle = cycle;
        line = run_line;
        index = 0;
        active = true;
    }

    void check(Bench& bench, int64_t pitch, int offset, Result& result) {
        Vdelay_unit* top = bench.top;
        int latency = broken == "framing" ? kLatency + 1 : kLatency;
        bool due = active && bench.cycle - start_cycle >= latency;
        if (!top->d_valid) {
            if (due) {
                result.framing_errors++;
                result.error("d_valid missing at cycle " + std::to_string(bench.cycle));
                active = false;
            }
            return;
        }
        if (!due) {
            result.framing_errors++;
            result.error("d_valid early or outside a run at cycle " + std::to_string(bench.cycle));
            return;
        }
        if (top->d_first != (index == 0) || top->d_last != (index == 255) || top->d_line != line) {
            result.framing_errors++;
            result.error("marks wrong on line " + std::to_string(line) + " step " + std::to_string(index));
        }
        for (int element = 0; element < 64; element++) {
            for (int phase = 0; phase < 2; phase++) {
                int depth = 2 * index + phase;
                int got = bench.delay(element, phase);
                int want = reference::delay(element, line, depth, pitch, offset);
                if (broken == "exact") want = static_cast<int>(reference::isqrt(
                    reference::lateral_square(element, line, pitch) + 64 * depth * depth)) + offset;
                result.values++;
                if (got != want) {
                    if (result.mismatches == 0) {
                        char text[160];
                        std::snprintf(text, sizeof text, "line %d element %d depth %d: D %d, golden %d",
                                      line, element, depth, got, want);
                        result.first_mismatch = text;
                    }
                    result.mismatches++;
                }
                double exact = reference::geometry(element, line, depth, pitch);
                if (exact >= 1.0) {
                    int geometry_offset = broken == "geometry" ? offset + 1 : offset;
                    double error = std::fabs((got - geometry_offset) / 8.0 - exact);
                    result.geometry_checked++;
                    if (error > result.geometry_worst) result.geometry_worst = error;
                    if (error > kBound) result.geometry_misses++;
                }
            }
        }
        index++;
        if (index == 256) {
            active = false;
            result.lines_seen++;
        }
    }
};

void report(const char* name, bool ok, const std::string& detail) {
    std::printf("  %-9s %s  %s\n", name, ok ? "pass" : "FAIL", detail.c_str());
    std::fflush(stdout);
    if (ok) passed++; else failed++;
}

// Start a frame and wait for its tables
bool start_frame(Bench& bench, int64_t pitch, int offset, Result& result) {
    Vdelay_unit* top = bench.top;
    top->pitch = static_cast<uint32_t>(pitch);
    top->offset = static_cast<uint16_t>(offset & 0x1FFF);
    top->frame_start = 1;
    bench.tick();
    top->frame_start = 0;
    int cycles = 1;
    while (!top->frame_ready && cycles <= kTableLimit + 100) {
        if (!top->setup_busy) result.busy_dropped = true;
        bench.tick();
        cycles++;
    }
    result.table_cycles = cycles;
    return top->frame_ready && cycles <= kTableLimit && !result.busy_dropped;
}

// Run the given lines back to back at the closest legal spacing
void run_lines(Bench& bench, int64_t pitch, int offset, const std::vector<int>& lines, Result& result) {
    Vdelay_unit* top = bench.top;
    Monitor monitor;
    long setup_cycle = bench.cycle;

    top->setup_line = lines[0];
    top->setup_start = 1;
    bench.tick();
    top->setup_start = 0;
    while (top->setup_busy && bench.cycle - setup_cycle <= kSetupLimit + 10) bench.tick();
    result.setup_worst = static_cast<int>(bench.cycle - setup_cycle);

    for (size_t i = 0; i < lines.size(); i++) {
        if (top->setup_busy) {
            result.framing_errors++;
            result.error("setup still busy at run_start of line " + std::to_string(lines[i]));
        }
        monitor.expect(bench.cycle, lines[i]);
        top->run_start = 1;
        if (i + 1 < lines.size()) {
            top->setup_line = lines[i + 1];
            top->setup_start = 1;
            setup_cycle = bench.cycle;
        }
        bench.tick();
        top->run_start = 0;
        top->setup_start = 0;
        bool setting_up = i + 1 < lines.size();
        for (int step = 1; step < kRunSpacing; step++) {
            monitor.check(bench, pitch, offset, result);
            if (setting_up && !top->setup_busy) {
                int took = static_cast<int>(bench.cycle - setup_cycle);
                if (took > result.setup_worst) result.setup_worst = took;
                setting_up = false;
            }
            bench.tick();
        }
        if (setting_up) result.setup_worst = kRunSpacing;
        monitor.check(bench, pitch, offset, result);
        if (monitor.active) {
            result.framing_errors++;
            result.error("line " + std::to_string(lines[i]) + " incomplete at the next run_start");
        }
    }
    for (int step = 0; step < 20; step++) {
        bench.tick();
        monitor.check(bench, pitch, offset, result);
    }
}

void frame_case(Bench& bench, const char* title, int64_t pitch, int offset, const std::vector<int>& lines) {
    Result result;
    std::printf("%s: pitch %lld, offset %d, %zu lines\n", title, static_cast<long long>(pitch), offset,
                lines.size());
    std::fflush(stdout);
    bool table_ok = start_frame(bench, pitch, offset, result);
    report("tables", table_ok, "frame_ready after " + std::to_string(result.table_cycles) + " cycles" +
                                   (result.busy_dropped ? ", setup_busy low while building" : ""));
    if (!table_ok) return;
    run_lines(bench, pitch, offset, lines, result);

    char text[200];
    report("setup", result.setup_worst <= kSetupLimit,
           "longest line setup " + std::to_string(result.setup_worst) + " cycles");
    bool framing_ok = result.framing_errors == 0 && result.lines_seen == static_cast<int>(lines.size());
    std::snprintf(text, sizeof text, "%d of %zu lines framed, %d errors %s", result.lines_seen, lines.size(),
                  result.framing_errors, result.framing_errors ? result.first_error.c_str() : "");
    report("framing", framing_ok, text);
    std::snprintf(text, sizeof text, "%ld of %ld delays equal the golden %s", result.values - result.mismatches,
                  result.values, result.first_mismatch.c_str());
    report("exact", result.mismatches == 0 && result.values > 0, text);
    std::snprintf(text, sizeof text, "worst %.5f sample over %ld delays, %ld past %.5f", result.geometry_worst,
                  result.geometry_checked, result.geometry_misses, kBound);
    report("geometry", result.geometry_misses == 0 && result.geometry_checked > 0, text);
}

// Reset in mid-run, then start a frame in the first cycle after reset
void reset_case(Bench& bench) {
    Vdelay_unit* top = bench.top;
    const int64_t pitch = 255335;
    const int offset = -32;
    Result result;
    std::printf("reset in mid-run: pitch %lld, offset %d\n", static_cast<long long>(pitch), offset);
    std::fflush(stdout);
    if (!start_frame(bench, pitch, offset, result)) {
        report("reset", false, "tables not ready before the reset");
        return;
    }
    top->setup_line = 40;
    top->setup_start = 1;
    bench.tick();
    top->setup_start = 0;
    while (top->setup_busy) bench.tick();
    top->run_start = 1;
    top->setup_line = 41;
    top->setup_start = 1;
    bench.tick();
    top->run_start = 0;
    top->setup_start = 0;
    for (int step = 0; step < 100; step++) bench.tick();

    top->rst = 1;
    bench.tick();
    bool quiet = !top->d_valid && !top->frame_ready && !top->setup_busy && !top->d_first && !top->d_last;
    bench.tick();
    quiet = quiet && !top->d_valid && !top->frame_ready && !top->setup_busy;
    top->rst = 0;
    report("reset", quiet, quiet ? "outputs idle in the cycle after reset" : "activity after reset");

    // Start the next frame in the first cycle after reset
    Result after;
    bool table_ok = start_frame(bench, pitch, offset, after);
    run_lines(bench, pitch, offset, {127, 0, 64}, after);
    bool ok = table_ok && after.mismatches == 0 && after.framing_errors == 0 && after.lines_seen == 3;
    report("restart", ok, std::to_string(after.values - after.mismatches) + " of " +
                              std::to_string(after.values) + " delays equal after the restart " +
                              after.first_mismatch + after.first_error);
}

// Reset or restart the table build at cycles around its end. A frame start
// in mid-build must build the whole table again, and a reset must leave the
// unit idle until the next frame start.
void build_cut_case(Bench& bench) {
    Vdelay_unit* top = bench.top;
    const int64_t pitch = 255335;
    const int offset = -32;
    Result first;
    std::printf("reset and restart in the table build: pitch %lld, offset %d\n",
                static_cast<long long>(pitch), offset);
    std::fflush(stdout);
    if (!start_frame(bench, pitch, offset, first)) {
        report("cut", false, "tables not ready before the cuts");
        return;
    }
    const int build = first.table_cycles;
    std::vector<int> points = {1, 2, 3, build / 2};
    for (int back = 8; back >= 0; back--) points.push_back(build - back);

    int cuts = 0, bad = 0;
    std::string detail;
    for (int restart = 0; restart < 2; restart++) {
        for (int point : points) {
            top->frame_start = 1;
            bench.tick();
            top->frame_start = 0;
            for (int step = 1; step < point; step++) bench.tick();
            if (restart) top->frame_start = 1; else top->rst = 1;
            bench.tick();
            top->frame_start = 0;
            top->rst = 0;
            cuts++;

            int cycles = 1;
            bool early = false;
            if (restart) {
                while (!top->frame_ready && cycles <= kTableLimit + 100) { bench.tick(); cycles++; }
                early = cycles != build;
            } else {
                for (; cycles < build + 100; cycles++) {
                    if (top->frame_ready || top->setup_busy) early = true;
                    bench.tick();
                }
            }
            if (early || (restart && !top->frame_ready)) {
                bad++;
                if (detail.empty())
                    detail = std::string(restart ? "restart" : "reset") + " at cycle " + std::to_string(point) +
                             (restart ? ", tables ready after " + std::to_string(cycles) + " cycles"
                                      : ", unit not idle afterwards") + "; ";
            }

            Result after;
            bool table_ok = restart || start_frame(bench, pitch, offset, after);
            run_lines(bench, pitch, offset, {0, 127}, after);
            if (!table_ok || after.mismatches != 0 || after.framing_errors != 0 || after.lines_seen != 2) {
                bad++;
                if (detail.empty())
                    detail = std::string(restart ? "restart" : "reset") + " at cycle " + std::to_string(point) +
                             ": delays differ afterwards " + after.first_mismatch + after.first_error + "; ";
            }
        }
    }
    report("cut", bad == 0, std::to_string(cuts - bad) + " of " + std::to_string(cuts) +
                                " cuts clean, build " + std::to_string(build) + " cycles; " + detail);
}

int64_t pitch_from_mm(double mm) {
    return static_cast<int64_t>(std::floor(mm / 0.077 * 65536.0 + 0.5));
}

}  // namespace

int main(int argc, char** argv) {
    bool quick = false;
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], "--break=", 8) == 0) broken = argv[i] + 8;
        if (std::strcmp(argv[i], "--quick") == 0) quick = true;
    }
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Bench bench(&context);
    for (int i = 0; i < 4; i++) bench.tick();
    bench.top->rst = 0;
    bench.tick();

    if (!broken.empty()) std::printf("golden of the %s check deliberately wrong\n", broken.c_str());

    std::vector<int> all_lines;
    for (int line = 0; line < 128; line++) all_lines.push_back(line);

    const double pitches_mm[] = {0.190, 0.300, 0.3031};
    const int offsets[] = {-32, -40, 100};
    int number = 0;
    for (double mm : pitches_mm) {
        for (int offset : offsets) {
            char title[64];
            std::snprintf(title, sizeof title, "frame %d, %.4f mm", ++number, mm);
            frame_case(bench, title, pitch_from_mm(mm), offset, all_lines);
            if (quick) break;
        }
        if (quick) break;
    }
    if (!quick) {
        frame_case(bench, "frame 10, maximum pitch", (1 << 19) - 1, 100, all_lines);
        frame_case(bench, "offset high, maximum pitch", (1 << 19) - 1, 2054, {0, 127, 63, 64, 1, 126});
        frame_case(bench, "offset low, zero pitch", 0, -2048, {0, 127, 64});
        reset_case(bench);
        build_cut_case(bench);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
