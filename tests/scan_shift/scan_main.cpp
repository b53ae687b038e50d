// Scan bench main loop
#include <memory>
#include <string>

#include "Vscan_bench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

std::string vcd_path;
bool vcd_on = false;
bool vcd_done = false;

}  // namespace

extern "C" void scan_dump(int on) {
    vcd_on = on != 0;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const char* path = context->commandArgsPlusMatch("vcd=");
    if (path[0] != '\0')
        vcd_path = std::string{path}.substr(5);

    const std::unique_ptr<Vscan_bench> bench{new Vscan_bench{context.get()}};
    std::unique_ptr<VerilatedVcdC> vcd;

    while (!context->gotFinish()) {
        bench->eval();

        // Open the dump on request and write only the time steps inside the window
        if (vcd_on && !vcd && !vcd_done && !vcd_path.empty()) {
            vcd.reset(new VerilatedVcdC);
            bench->trace(vcd.get(), 99);
            vcd->open(vcd_path.c_str());
        }
        if (vcd && vcd_on)
            vcd->dump(context->time());
        if (vcd && !vcd_on) {
            vcd->dump(context->time());
            vcd->close();
            vcd.reset();
            vcd_done = true;
        }

        if (!bench->eventsPending())
            break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    return 0;
}
