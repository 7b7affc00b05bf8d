// Scan flush harness

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vafbin.h"
#include "verilated.h"

struct Chain {
    int index;
    std::string domain;
    long expected;
    std::vector<uint8_t> in;
    std::vector<uint8_t> out;
};

static Vafbin* top;

// Up to 64 bits of a sequence, for a failure message
static std::string bits(const std::vector<uint8_t>& sequence, long first) {
    std::string text;
    for (long t = first; t < first + 64 && t < static_cast<long>(sequence.size()); ++t) {
        text += sequence[t] ? '1' : '0';
    }
    return text;
}

static void set_clock(const std::string& domain, int value) {
    if (domain == "clk") {
        top->clk = value;
    } else {
        top->pclk = value;
    }
}

// Delay at which the output repeats the input, inverted once per flop
// Returns -1 when no delay up to the limit matches over at least 256 bits.
static long find_delay(const Chain& chain, long first_guess, bool inverted_parity) {
    long cycles = static_cast<long>(chain.in.size());
    auto matches = [&](long delay) {
        if (delay < 0 || cycles - delay < 256) {
            return false;
        }
        uint8_t flip = inverted_parity ? ((delay & 1) ^ 1) : (delay & 1);
        for (long t = delay; t < cycles; ++t) {
            if (chain.out[t] != (chain.in[t - delay] ^ flip)) {
                return false;
            }
        }
        return true;
    };
    if (matches(first_guess)) {
        return first_guess;
    }
    for (long delay = 0; cycles - delay >= 256; ++delay) {
        if (matches(delay)) {
            return delay;
        }
    }
    return -1;
}

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: flush CHAIN_LIST SCAN_FLOPS [UNUSED_SPARES] [+verilator+seed+N]\n");
        return 2;
    }
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);
    top = new Vafbin{context.get()};

    // Read the chains
    std::ifstream list(argv[1]);
    if (!list) {
        std::printf("FLUSH FAIL: cannot read %s\n", argv[1]);
        return 1;
    }
    long scan_flops = std::stol(argv[2]);
    // Unused spare flops are on no chain; the caller leaves them out of SCAN_FLOPS and
    // gives their count, which is only printed.
    long spares = argc > 3 && argv[3][0] != '+' ? std::stol(argv[3]) : 0;
    std::vector<Chain> chains;
    std::string line;
    long listed = 0;
    while (std::getline(list, line)) {
        std::istringstream fields(line);
        Chain chain;
        if (!(fields >> chain.index >> chain.domain >> chain.expected) || chain.index < 0 || chain.index > 15 ||
            (chain.domain != "clk" && chain.domain != "pclk")) {
            std::printf("FLUSH FAIL: unparsed chain line: %s\n", line.c_str());
            return 1;
        }
        listed += chain.expected;
        chains.push_back(chain);
    }
    if (chains.empty()) {
        std::printf("FLUSH FAIL: no chain in %s\n", argv[1]);
        return 1;
    }
    std::printf("flush: %zu chains, %ld flops stitched, %ld scan flops in the netlist, %ld unused spare flops left out\n",
                chains.size(), listed, scan_flops, spares);

    // Shift mode
    top->scan_en = 1;
    top->test_mode = 1;
    top->rst_n = 1;
    top->presetn = 1;
    top->geo_valid = 0;
    top->rast_ready = 0;
    top->apb_psel = 0;
    top->apb_penable = 0;
    top->clk = 0;
    top->pclk = 0;
    top->scan_in = 0;
    top->eval();

    // Shift each clock domain alone
    // A chain whose flops sit on two clocks cannot flush while one clock runs.
    // Every chain gets more cycles than all scan flops together, so a chain
    // longer than stitched is still measured.
    long cycles = scan_flops + 512;
    std::mt19937 random(20261224);
    int failures = 0;
    long measured_total = 0;
    for (const std::string domain : {"clk", "pclk"}) {
        std::vector<Chain*> members;
        for (auto& chain : chains) {
            if (chain.domain == domain) {
                chain.in.resize(cycles);
                chain.out.resize(cycles);
                for (long t = 0; t < cycles; ++t) {
                    chain.in[t] = random() & 1;
                }
                members.push_back(&chain);
            }
        }
        if (members.empty()) {
            continue;
        }
        std::printf("flush: %s: shifting %zu chains for %ld cycles\n", domain.c_str(), members.size(), cycles);
        std::fflush(stdout);
        for (long t = 0; t < cycles; ++t) {
            uint32_t pattern = 0;
            for (auto* chain : members) {
                pattern |= static_cast<uint32_t>(chain->in[t]) << chain->index;
            }
            top->scan_in = pattern;
            top->eval();
            for (auto* chain : members) {
                chain->out[t] = (top->scan_out >> chain->index) & 1;
            }
            set_clock(domain, 1);
            top->eval();
            set_clock(domain, 0);
            top->eval();
        }

        // Compare each chain's output with its input
        for (auto* chain : members) {
            long delay = find_delay(*chain, chain->expected, false);
            if (delay < 0) {
                long inverted = find_delay(*chain, chain->expected, true);
                if (inverted >= 0) {
                    std::printf("FLUSH FAIL: scan_in[%d] (%s): the pattern comes out after %ld cycles with the wrong "
                                "polarity, so the chain holds an extra inversion\n",
                                chain->index, domain.c_str(), inverted);
                } else {
                    std::printf("FLUSH FAIL: scan_in[%d] (%s): scan_out[%d] never repeats the shifted pattern\n",
                                chain->index, domain.c_str(), chain->index);
                    // A flop that does not shift leaves a constant behind the
                    // bits that were already downstream of it.
                    long settled = cycles;
                    while (settled > 0 && chain->out[settled - 1] == chain->out[cycles - 1]) {
                        --settled;
                    }
                    if (settled < cycles - 256) {
                        std::printf("  scan_out[%d] holds %d from cycle %ld on, so the flop about %ld places before "
                                    "scan_out does not shift\n",
                                    chain->index, chain->out[cycles - 1], settled, settled);
                    }
                    std::printf("  in  from cycle 0: %s\n", bits(chain->in, 0).c_str());
                    std::printf("  out from cycle 0: %s\n", bits(chain->out, 0).c_str());
                }
                ++failures;
                continue;
            }
            measured_total += delay;
            if (delay != chain->expected) {
                std::printf("FLUSH FAIL: scan_in[%d] (%s): %ld flops measured, %ld stitched\n", chain->index,
                            domain.c_str(), delay, chain->expected);
                ++failures;
            } else {
                std::printf("flush: scan_in[%d] to scan_out[%d] (%s): %ld flops, %ld bits compared, %s\n",
                            chain->index, chain->index, domain.c_str(), delay, cycles - delay,
                            delay & 1 ? "inverted" : "not inverted");
            }
        }
    }

    // Every scan flop sits on a chain
    if (measured_total != scan_flops) {
        std::printf("FLUSH FAIL: the chains hold %ld flops, the netlist has %ld scan flops\n", measured_total,
                    scan_flops);
        ++failures;
    }
    top->final();
    delete top;
    if (failures) {
        std::printf("FLUSH FAIL: %d faults\n", failures);
        return 1;
    }
    std::printf("FLUSH PASS: %zu chains, %ld flops, %ld unused spare flops left out\n", chains.size(), measured_total,
                spares);
    return 0;
}
