// Gate-level power run with a windowed VCD

#include <cstdio>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vpower_window.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string dump_file = context->commandArgsPlusMatch("power_vcd=");
    if (dump_file.empty()) {
        std::fprintf(stderr, "power run: no +power_vcd=FILE given\n");
        return 1;
    }
    dump_file = dump_file.substr(std::string("+power_vcd=").size());

    auto top = std::make_unique<Vpower_window>(context.get(), "TOP");
    auto trace = std::make_unique<VerilatedVcdC>();
    bool opened = false;

    // Dump every time step inside the window, and close on the step that ends it
    while (!context->gotFinish()) {
        top->eval();
        if (top->window && !opened) {
            top->trace(trace.get(), 99);
            trace->open(dump_file.c_str());
            opened = true;
        }
        if (trace->isOpen()) {
            trace->dump(context->time());
            if (!top->window) {
                trace->close();
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (trace->isOpen()) {
        trace->close();
    }
    if (!opened) {
        std::fprintf(stderr, "power run: the window never opened, so %s was not written\n", dump_file.c_str());
    }
    return 0;
}
