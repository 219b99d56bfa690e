// Workload bench with switching activity recorded over the busy and idle windows
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vraycaster_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string name;
    uint64_t start = 0;
    uint64_t end = 0;
    bool wanted = false;
    bool open = false;
    bool done = false;
    std::unique_ptr<VerilatedSaifC> saif;
};

static uint64_t plusarg_ns(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return UINT64_MAX;
    return std::strtoull(match.c_str() + name.size() + 2, nullptr, 10);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vraycaster_tb>(context.get(), "");

    // Windows from +NAME_start_ns, +NAME_end_ns and +saif_dir
    const std::string directory = [&] {
        const std::string match = context->commandArgsPlusMatch("saif_dir=");
        return match.empty() ? std::string() : match.substr(10);
    }();
    // The bench keeps 1 ps precision, so a time slot counts picoseconds.
    const uint64_t slots_per_ns = 1000;
    Window windows[2];
    windows[0].name = "busy";
    windows[1].name = "idle";
    for (Window& window : windows) {
        const uint64_t start = plusarg_ns(context.get(), window.name + "_start_ns");
        const uint64_t end = plusarg_ns(context.get(), window.name + "_end_ns");
        if (start == UINT64_MAX && end == UINT64_MAX) continue;
        if (directory.empty() || start == UINT64_MAX || end == UINT64_MAX || end <= start) {
            std::fprintf(stderr, "idle_power: bad %s window or no +saif_dir\n", window.name.c_str());
            return 2;
        }
        window.start = start * slots_per_ns;
        window.end = end * slots_per_ns;
        window.wanted = true;
        window.saif = std::make_unique<VerilatedSaifC>();
        top->trace(window.saif.get(), 99);
    }

    // Two open files share the model's change flags, so the second would miss activity.
    if (windows[0].wanted && windows[1].wanted && windows[0].end > windows[1].start
        && windows[1].end > windows[0].start) {
        std::fprintf(stderr, "idle_power: the windows overlap, record them in separate runs\n");
        return 2;
    }

    // Each file counts time from its own window start, so that its DURATION is the
    // window length and not the time since the start of the run.
    auto step_windows = [&](uint64_t now) {
        for (Window& window : windows) {
            if (!window.wanted || window.done) continue;
            if (!window.open && now >= window.start) {
                window.saif->open((directory + "/" + window.name + ".saif").c_str());
                window.saif->dump(now - window.start);
                window.open = true;
            }
            if (window.open && now >= window.end) {
                window.saif->dump(window.end - window.start);
                window.saif->close();
                window.open = false;
                window.done = true;
                std::printf("idle_power: %s window %llu to %llu ns written\n", window.name.c_str(),
                            static_cast<unsigned long long>(window.start / slots_per_ns),
                            static_cast<unsigned long long>(window.end / slots_per_ns));
            } else if (window.open) {
                window.saif->dump(now - window.start);
            }
        }
    };

    // Simulation loop
    while (!context->gotFinish()) {
        top->eval();
        step_windows(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();

        // Boundaries between two time slots are taken at their exact times, since
        // nothing changes between the slots.
        for (Window& window : windows) {
            if (!window.wanted || window.done) continue;
            for (uint64_t boundary : {window.start, window.end})
                if (boundary > context->time() && boundary < next) {
                    context->time(boundary);
                    step_windows(boundary);
                }
        }
        context->time(next);
    }
    top->final();

    // The bench prints its times rounded to the nanosecond, so a window that ends with the
    // run may end up to a nanosecond after the last time slot.
    for (Window& window : windows)
        if (window.open && context->time() + slots_per_ns >= window.end) {
            window.end = context->time();
            step_windows(window.end);
        }

    int missed = 0;
    for (Window& window : windows)
        if (window.wanted && !window.done) {
            std::fprintf(stderr, "idle_power: %s window not reached before the end of the run\n",
                         window.name.c_str());
            missed++;
        }
    return missed ? 3 : 0;
}
