#include <cstdio>
#include <memory>
#include <string>

#include "Vtxfb_power_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vtxfb_power_tb> top{new Vtxfb_power_tb{context.get(), ""}};

    const std::string vcd_argument = context->commandArgsPlusMatch("vcd=");
    if (vcd_argument.empty()) {
        std::fprintf(stderr, "txfb_power_main: +vcd=FILE missing\n");
        return 1;
    }
    const std::string vcd_path = vcd_argument.substr(std::string("+vcd=").size());

    // the trace is attached at the window start, so that its first dump holds every value
    std::unique_ptr<VerilatedVcdC> trace;
    bool window_done = false;
    while (!context->gotFinish()) {
        top->eval();
        if (top->dump_window && !trace && !window_done) {
            trace.reset(new VerilatedVcdC);
            // the depth counts levels below the scope, and a scope that selects
            // nothing makes Verilator dump the whole model
            trace->dumpvars(99, "txfb_power_tb.bench.dut.netlist");
            top->trace(trace.get(), 99);
            trace->open(vcd_path.c_str());
        }
        if (trace) {
            trace->dump(context->time());
            if (!top->dump_window) {
                trace->close();
                trace.reset();
                window_done = true;
            }
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    if (trace)
        trace->close();
    top->final();

    if (!window_done) {
        std::fprintf(stderr, "txfb_power_main: the dump window was never completed\n");
        return 1;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "txfb_power_main: simulation stopped without $finish\n");
        return 1;
    }
    return 0;
}
