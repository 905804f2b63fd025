// Power window harness
#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

namespace {

bool begin_asked = false, open_asked = false, close_asked = false;
bool until_end = false;

std::string plusarg(VerilatedContext* context, const char* name) {
    std::string head = std::string(name) + "=";
    const char* match = context->commandArgsPlusMatch(head.c_str());
    if (!match || !*match) return "";
    return std::string(match).substr(head.size() + 1);
}

double to_ns(VerilatedContext* context, uint64_t time) {
    double scale = 1.0;
    for (int power = context->timeprecision(); power < -9; power++) scale /= 10.0;
    return static_cast<double>(time) * scale;
}

// Read the numbers of a SAIF line, each "(KEY N)" in turn, with the text between them
bool split_fields(const std::string& line, std::vector<std::string>& texts, std::vector<uint64_t>& values) {
    texts.clear();
    values.clear();
    size_t from = 0;
    while (true) {
        size_t open = line.find('(', from);
        while (open != std::string::npos && open > 0 && line[open - 1] == '\\') open = line.find('(', open + 1);
        if (open == std::string::npos) break;
        size_t space = line.find(' ', open);
        size_t close = line.find(')', open);
        if (space == std::string::npos || close == std::string::npos || space > close) {
            from = open + 1;
            continue;
        }
        const char* digits = line.c_str() + space + 1;
        char* end = nullptr;
        uint64_t value = std::strtoull(digits, &end, 10);
        if (end == digits || end != line.c_str() + close) {
            from = open + 1;
            continue;
        }
        texts.push_back(line.substr(texts.empty() ? 0 : from, space + 1 - (texts.empty() ? 0 : from)));
        values.push_back(value);
        from = close;
    }
    texts.push_back(line.substr(values.empty() ? 0 : from));
    return !values.empty();
}

// Write the window's file as the difference of two files that both count from time 0. The
// simulator's SAIF writer takes every net as 0 before its file opens and counts the first value
// 1 as a toggle, so a file opened at the window's start would be wrong by one toggle a net.
bool subtract_saif(const std::string& whole, const std::string& prefix, const std::string& path) {
    std::ifstream late(whole), early(prefix);
    std::ofstream output(path, std::ios::trunc);
    if (!late || !early || !output) {
        printf("power_window: FAIL cannot open %s, %s or %s\n", whole.c_str(), prefix.c_str(), path.c_str());
        return false;
    }
    std::string late_line, early_line;
    std::vector<std::string> late_texts, early_texts;
    std::vector<uint64_t> late_values, early_values;
    long nets = 0, line_number = 0;
    uint64_t duration = 0;
    while (std::getline(late, late_line)) {
        line_number++;
        if (!std::getline(early, early_line)) {
            printf("power_window: FAIL %s ends at line %ld, before %s\n", prefix.c_str(), line_number, whole.c_str());
            return false;
        }
        bool late_numbers = split_fields(late_line, late_texts, late_values);
        bool early_numbers = split_fields(early_line, early_texts, early_values);
        if (late_numbers != early_numbers || late_texts != early_texts) {
            printf("power_window: FAIL line %ld differs between %s and %s\n", line_number, whole.c_str(), prefix.c_str());
            return false;
        }
        if (!late_numbers) {
            output << late_line << '\n';
            continue;
        }
        std::string line = late_texts[0];
        for (size_t field = 0; field < late_values.size(); field++) {
            if (late_values[field] < early_values[field]) {
                printf("power_window: FAIL line %ld of %s counts less than the same line of %s\n", line_number,
                       whole.c_str(), prefix.c_str());
                return false;
            }
            uint64_t value = late_values[field] - early_values[field];
            if (late_texts[field].find("DURATION") != std::string::npos) duration = value;
            line += std::to_string(value) + late_texts[field + 1];
        }
        if (late_texts[0].find("(T0 ") != std::string::npos) nets++;
        output << line << '\n';
    }
    if (std::getline(early, early_line)) {
        printf("power_window: FAIL %s is longer than %s\n", prefix.c_str(), whole.c_str());
        return false;
    }
    output.close();
    if (!output.good() || nets == 0) {
        printf("power_window: FAIL %s holds no net\n", path.c_str());
        return false;
    }
    printf("power_window: %s holds %ld nets over %" PRIu64 " time steps\n", path.c_str(), nets, duration);
    std::remove(whole.c_str());
    std::remove(prefix.c_str());
    return true;
}

}  // namespace

extern "C" void power_window_begin() { begin_asked = true; }

extern "C" void power_window_open(int whole) {
    open_asked = true;
    until_end = whole != 0;
}

extern "C" void power_window_close() { close_asked = true; }

int main(int argc, char** argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    VerilatedContext* context = new VerilatedContext;
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    std::string path = plusarg(context, "power_saif");
    std::string scope = plusarg(context, "power_scope");
    if (scope.empty()) scope = "TOP.pcs_bank_tb.dut";
    Vbench* top = new Vbench{context};
    VerilatedSaifC whole, prefix;
    std::string whole_path = path + ".whole", prefix_path = path + ".prefix";

    // Run the bench. Both files count from time 0, the prefix up to the window's start and the
    // other up to its end.
    enum { WAITING, COUNTING, OPEN_WINDOW, DONE } state = WAITING;
    bool good = true;
    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();
        if (begin_asked && state == WAITING && !path.empty()) {
            top->trace(&whole, 99);
            top->trace(&prefix, 99);
            whole.dumpvars(0, scope.c_str());
            prefix.dumpvars(0, scope.c_str());
            whole.open(whole_path.c_str());
            prefix.open(prefix_path.c_str());
            state = COUNTING;
            printf("power_window: counting toggles of %s from %.3f ns\n", scope.c_str(), to_ns(context, now));
        }
        if (state == COUNTING || state == OPEN_WINDOW) whole.dump(now);
        if (state == COUNTING) prefix.dump(now);
        if (open_asked && state == COUNTING) {
            prefix.close();
            state = OPEN_WINDOW;
        }
        if (close_asked && state == OPEN_WINDOW) {
            whole.close();
            state = DONE;
            printf("power_window: window closed at %.3f ns\n", to_ns(context, now));
            good = subtract_saif(whole_path, prefix_path, path) && good;
        }
        begin_asked = open_asked = close_asked = false;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    uint64_t end = context->time();

    // Judge the window
    if (path.empty()) {
        printf("power_window: no activity written\n");
    } else if (state == WAITING) {
        printf("power_window: FAIL the bench never asked for the window\n");
        good = false;
    } else if (state == COUNTING) {
        printf("power_window: FAIL the run ended at %.3f ns before the window opened\n", to_ns(context, end));
        whole.close();
        prefix.close();
        good = false;
    } else if (state == OPEN_WINDOW && !until_end) {
        printf("power_window: FAIL the run ended at %.3f ns before the window closed\n", to_ns(context, end));
        whole.close();
        good = false;
    } else if (state == OPEN_WINDOW) {
        whole.close();
        printf("power_window: window closed at the end of the run, %.3f ns\n", to_ns(context, end));
        good = subtract_saif(whole_path, prefix_path, path) && good;
    }
    if (!context->gotFinish()) {
        printf("power_window: FAIL the bench stopped without $finish at %.3f ns\n", to_ns(context, end));
        good = false;
    }
    if (!good && !path.empty()) {
        std::remove(whole_path.c_str());
        std::remove(prefix_path.c_str());
        std::remove(path.c_str());
    }
    delete top;
    delete context;
    return good ? 0 : 1;
}
