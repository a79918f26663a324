#include "Vscan_shift_tb.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

// Half of the 10 ns shift period, in the 1 ps precision of the build
static const uint64_t half_period = 5000;

int main(int argc, char** argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: %s PATTERN_FILE OUTPUT_FILE SEED\n", argv[0]);
        return 2;
    }

    std::vector<uint16_t> pattern;
    std::ifstream input(argv[1]);
    std::string line;
    while (std::getline(input, line)) {
        if (!line.empty())
            pattern.push_back(static_cast<uint16_t>(std::stoul(line, nullptr, 16)));
    }
    if (pattern.empty()) {
        std::fprintf(stderr, "no pattern in %s\n", argv[1]);
        return 2;
    }

    // Random start in every flop and latch, as after power-up
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(std::atoi(argv[3]));
    auto bench = std::make_unique<Vscan_shift_tb>(context.get());

    bench->core_clk = 0;
    bench->scan_in = 0;
    bench->eval();

    // SHIFT
    // The scan inputs change half a period before the rising edge, and scan_out is sampled
    // just before that edge, so a chain of L flops returns bit t as output t + L.
    std::vector<uint16_t> observed(pattern.size());
    for (size_t cycle = 0; cycle < pattern.size(); ++cycle) {
        bench->scan_in = pattern[cycle];
        bench->eval();
        observed[cycle] = bench->scan_out;
        context->timeInc(half_period);
        bench->core_clk = 1;
        bench->eval();
        context->timeInc(half_period);
        bench->core_clk = 0;
        bench->eval();
    }
    bench->final();

    FILE* output = std::fopen(argv[2], "w");
    if (!output)
        return 2;
    for (uint16_t word : observed)
        std::fprintf(output, "%04x\n", word);
    std::fclose(output);
    std::printf("shifted %zu cycles, %llu ps\n", pattern.size(),
                static_cast<unsigned long long>(context->time()));
    return 0;
}
