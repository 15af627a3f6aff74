// Toggle counts and energy per bin from the probes of scripts/edge_power_probe.py
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Word {
    uint64_t settled = 0, latest = 0, time = 0;
};

struct Bin {
    double energy = 0.0, shared = 0.0;
    uint64_t toggles = 0;
};

std::vector<Word> words;
std::vector<uint64_t> toggles;
std::vector<double> high_ns, since_ns, energy;
std::vector<uint8_t> shared;
std::vector<int> marker;
std::vector<uint64_t> anchors[4];
std::vector<Bin> bins;
Bin before;
FILE* markers = nullptr;

struct Settings {
    uint64_t from_ps = 0, to_ps = UINT64_MAX, bin_ps = 1111;
    int anchor = 0, per_anchor = 1;
    bool binned = false;
} settings;

std::string plusarg(const std::string& name) {
    const std::string found = Verilated::commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

uint64_t picoseconds(uint64_t time) {
    static const double per_ps = std::pow(10.0, -12 - Verilated::timeprecision());
    return static_cast<uint64_t>(std::llround(time / per_ps));
}

void fail(const std::string& message) {
    fprintf(stderr, "edge_power: FAIL %s\n", message.c_str());
    std::exit(1);
}

void grow(size_t nets) {
    if (toggles.size() >= nets) return;
    toggles.resize(nets, 0);
    high_ns.resize(nets, 0.0);
    since_ns.resize(nets, 0.0);
    marker.resize(nets, -1);
}

// Settings and the energy table, read on the first sample
void start() {
    static bool started = false;
    if (started) return;
    started = true;
    if (!plusarg("edge_power_from_ns=").empty()) settings.from_ps = std::llround(1000.0 * atof(plusarg("edge_power_from_ns=").c_str()));
    if (!plusarg("edge_power_to_ns=").empty()) settings.to_ps = std::llround(1000.0 * atof(plusarg("edge_power_to_ns=").c_str()));
    if (!plusarg("edge_power_bin_ns=").empty()) settings.bin_ps = std::llround(1000.0 * atof(plusarg("edge_power_bin_ns=").c_str()));
    if (!plusarg("edge_power_anchor=").empty()) settings.anchor = atoi(plusarg("edge_power_anchor=").c_str());
    if (!plusarg("edge_power_per_anchor=").empty()) settings.per_anchor = atoi(plusarg("edge_power_per_anchor=").c_str());
    if (settings.anchor < 0 || settings.anchor > 3 || settings.per_anchor < 1 || settings.bin_ps == 0) fail("bad bin settings");

    std::stringstream list(plusarg("edge_power_marker_nets="));
    std::string item;
    int number = 0;
    while (std::getline(list, item, ',')) {
        const long net = atol(item.c_str());
        grow(net + 1);
        marker[net] = number++;
    }
    if (number) {
        const std::string path = plusarg("edge_power_markers=");
        markers = fopen(path.c_str(), "w");
        if (!markers) fail("cannot write the marker file " + path);
        fprintf(markers, "time_ns\tmarker\tvalue\n");
    }

    const std::string path = plusarg("edge_power_energy=");
    if (path.empty()) return;
    FILE* file = fopen(path.c_str(), "r");
    if (!file) fail("cannot read the energy table " + path);
    char line[256];
    if (!fgets(line, sizeof line, file)) fail("empty energy table " + path);
    long net;
    double joules;
    int flag;
    while (fgets(line, sizeof line, file)) {
        if (sscanf(line, "%ld %lf %d", &net, &joules, &flag) != 3 || net < 0) fail(std::string("unread line in the energy table: ") + line);
        if (static_cast<size_t>(net) >= energy.size()) {
            energy.resize(net + 1, 0.0);
            shared.resize(net + 1, 0);
        }
        energy[net] = joules;
        shared[net] = flag;
    }
    fclose(file);
    settings.binned = true;
}

Bin& bin_of(uint64_t time_ps) {
    const std::vector<uint64_t>& edges = anchors[settings.anchor];
    const auto after = std::upper_bound(edges.begin(), edges.end(), time_ps);
    if (after == edges.begin()) return before;
    const size_t edge = after - edges.begin() - 1;
    const uint64_t step = std::min<uint64_t>((time_ps - edges[edge]) / settings.bin_ps, settings.per_anchor - 1);
    const size_t index = edge * settings.per_anchor + step;
    if (index >= bins.size()) bins.resize(index + 1);
    return bins[index];
}

// A value counts once time has moved on, so that steps within one instant
// make no transition.
void settle(size_t index, bool counted) {
    Word& word = words[index];
    const uint64_t time_ps = picoseconds(word.time);
    const bool inside = counted && time_ps > settings.from_ps && time_ps <= settings.to_ps;
    const double within = std::min(std::max(time_ps, settings.from_ps), settings.to_ps) / 1000.0;
    uint64_t changed = word.settled ^ word.latest;
    if (changed) grow(64 * index + 64);
    Bin* bin = inside && settings.binned && changed ? &bin_of(time_ps) : nullptr;
    for (; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        const size_t net = 64 * index + bit;
        if (inside) {
            toggles[net]++;
            if (bin) {
                const double joules = net < energy.size() ? energy[net] : 0.0;
                bin->energy += joules;
                if (net < shared.size() && shared[net]) bin->shared += joules;
                bin->toggles++;
            }
        }
        if (word.settled >> bit & 1) high_ns[net] += within - since_ns[net];
        since_ns[net] = within;
        if (markers && marker[net] >= 0 && counted)
            fprintf(markers, "%.3f\t%d\t%d\n", time_ps / 1000.0, marker[net], static_cast<int>(word.latest >> bit & 1));
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void edge_power_sample(int index, unsigned long long value) {
    start();
    if (static_cast<size_t>(index) >= words.size()) words.resize(index + 1);
    Word& word = words[index];
    if (value == word.latest) return;
    if (Verilated::time() != word.time) settle(index, true);
    word.latest = value;
    word.time = Verilated::time();
}

extern "C" void edge_power_edge(int anchor) {
    start();
    if (anchor < 0 || anchor > 3) fail("anchor out of range");
    anchors[anchor].push_back(picoseconds(Verilated::time()));
}

extern "C" void edge_power_finish() {
    start();
    for (size_t index = 0; index < words.size(); index++) {
        settle(index, true);
        words[index].latest = 0;
        words[index].time = Verilated::time();
        settle(index, false);
    }
    if (markers) fclose(markers);

    const std::string activity = plusarg("edge_power_activity=");
    if (!activity.empty()) {
        FILE* file = fopen(activity.c_str(), "w");
        if (!file) fail("cannot write " + activity);
        const double to_ns = std::min(settings.to_ps, picoseconds(Verilated::time())) / 1000.0;
        fprintf(file, "window_ns %.3f %.3f\n", settings.from_ps / 1000.0, to_ns);
        for (size_t net = 0; net < toggles.size(); net++) fprintf(file, "%zu %" PRIu64 " %.4f\n", net, toggles[net], high_ns[net]);
        fclose(file);
    }

    const std::string table = plusarg("edge_power_bins=");
    if (settings.binned && !table.empty()) {
        FILE* file = fopen(table.c_str(), "w");
        if (!file) fail("cannot write " + table);
        const std::vector<uint64_t>& edges = anchors[settings.anchor];
        fprintf(file, "anchor_ns\tstep\tenergy_j\tshared_j\ttoggles\n");
        fprintf(file, "before\t0\t%.6e\t%.6e\t%" PRIu64 "\n", before.energy, before.shared, before.toggles);
        for (size_t index = 0; index < bins.size(); index++) {
            const Bin& bin = bins[index];
            fprintf(file, "%.3f\t%zu\t%.6e\t%.6e\t%" PRIu64 "\n", edges[index / settings.per_anchor] / 1000.0,
                    index % settings.per_anchor, bin.energy, bin.shared, bin.toggles);
        }
        fclose(file);
    }

    const std::string edges_path = plusarg("edge_power_edges=");
    if (!edges_path.empty()) {
        FILE* file = fopen(edges_path.c_str(), "w");
        if (!file) fail("cannot write " + edges_path);
        fprintf(file, "anchor\ttime_ns\n");
        for (int anchor = 0; anchor < 4; anchor++)
            for (uint64_t time_ps : anchors[anchor]) fprintf(file, "%d\t%.3f\n", anchor, time_ps / 1000.0);
        fclose(file);
    }
}
