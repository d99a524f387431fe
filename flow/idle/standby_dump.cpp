#include <cstdio>
#include <memory>
#include <string>

#include "Vstandby_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// DUMP REQUESTS
// The bench asks for them from inside an evaluation, and the dump acts once
// that time step has settled.
static bool start_requested = false;
static bool stop_requested = false;

extern "C" void idle_dump_start() { start_requested = true; }
extern "C" void idle_dump_stop() { stop_requested = true; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  std::string path = "standby.vcd";
  if (const char* given = context->commandArgsPlusMatch("idle_vcd=")) {
    std::string argument = given;
    path = argument.substr(argument.find('=') + 1);
  }

  auto bench = std::make_unique<Vstandby_tb>(context.get());
  VerilatedVcdC dump;
  bool open = false;
  bool written = false;
  uint64_t start_time = 0;

  // TIME LOOP
  // The dump's times count from the window's first edge, so its span is the
  // window's length. Depth 2 takes the bench and the netlist's own nets.
  while (!context->gotFinish()) {
    bench->eval();
    if (start_requested && !open && !written) {
      bench->trace(&dump, 2);
      dump.open(path.c_str());
      start_time = context->time();
      open = true;
    }
    if (open) dump.dump(context->time() - start_time);
    if (stop_requested && open) {
      dump.close();
      open = false;
      written = true;
      std::printf("STANDBY VCD %s span %llu ps\n", path.c_str(),
                  static_cast<unsigned long long>(context->time() - start_time));
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  if (open) dump.close();
  bench->final();
  if (!written) {
    std::printf("STANDBY DUMP FAIL the window was never closed\n");
    return 1;
  }
  return 0;
}
