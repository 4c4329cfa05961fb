// Stuck-at fault simulation of the capture-cycle model, 64 patterns at a
// time, and SAT on each fault's cone for the deterministic step. Every net
// carries two words, one bit set where the value is a known 1 and one where it
// is a known 0, so SRAM read data can stay unknown.

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include <cadical.hpp>

namespace {

using Word = uint64_t;
const Word ALL = ~Word(0);

struct Pair {
    Word one;
    Word zero;
};

inline bool operator!=(const Pair& a, const Pair& b) { return a.one != b.one || a.zero != b.zero; }

inline Word differ(const Pair& a, const Pair& b) { return (a.one & b.zero) | (a.zero & b.one); }

struct Op {
    char code;
    int a;
    int b;
};

struct Program {
    int inputs;
    std::vector<Op> ops;
};

struct Node {
    int program;
    int output;
    int instance;
    int first;
    int count;
    int level;
};

enum Source { NONE = -1, FREE, STATE, SCAN_ENABLE, CLOCK, UNKNOWN, TIE0, TIE1, HOLD0, HOLD1 };

// RELEASED is IDEAL with the held inputs free as well, for SAT only
enum Mode { CAPTURE = 0, SHIFT = 1, IDEAL = 2, RELEASED = 3 };

enum Status {
    UNDETECTED = 0,
    DETECTED_RANDOM = 1,
    DETECTED_DETERMINISTIC = 2,
    DETECTED_SHIFT = 3,
    TIED = 4,
    UNOBSERVABLE = 5,
    REDUNDANT = 6,
    BLOCKED = 7,
    ABORTED = 8,
    REDUNDANT_IN_CELL = 9,
    ABORTED_CONE = 10,
    MEMORY_TEST = 11,
    HELD = 12,
};

struct Fault {
    int site;
    int value;
    int status;
    int pattern;
};

struct PinFault {
    int instance;
    std::string pin;
    int site;
    int output;
};

struct Encoder {
    std::vector<int>& clauses;
    int& variables;
    const int T = 1;
    const int F = -1;

    int fresh() { return ++variables; }
    void clause(std::initializer_list<int> lits) {
        for (int lit : lits) clauses.push_back(lit);
        clauses.push_back(0);
    }
    int land(int a, int b) {
        if (a == F || b == F || a == -b) return F;
        if (a == T) return b;
        if (b == T || a == b) return a;
        int y = fresh();
        clause({-y, a});
        clause({-y, b});
        clause({y, -a, -b});
        return y;
    }
    int lor(int a, int b) { return -land(-a, -b); }
    int lxor(int a, int b) {
        if (a == F) return b;
        if (b == F) return a;
        if (a == T) return -b;
        if (b == T) return -a;
        if (a == b) return F;
        if (a == -b) return T;
        int y = fresh();
        clause({-y, a, b});
        clause({-y, -a, -b});
        clause({y, -a, b});
        clause({y, a, -b});
        return y;
    }
};

struct LitPair {
    int one;
    int zero;
};

inline bool binary(const LitPair& p) { return p.zero == -p.one; }

// Scratch space of one thread of fault simulation
struct Worker {
    std::vector<Pair> faulty;
    std::vector<int> dirty;
    std::vector<std::vector<int>> buckets;
    std::vector<char> queued;
};

// Scratch space of one SAT thread: the CNF of its last cone and the marks
// used to find that cone
struct Cone {
    std::vector<int> clauses;
    std::vector<int> control_vars;
    int variables = 0;
    bool restricted = false;
    std::vector<int> stamp;
    std::vector<int> cone_stamp;
    std::vector<int> useful_stamp;
    std::vector<int> reached_inputs;
    int epoch = 0;
    std::vector<int> good_one, good_zero, bad_one, bad_zero;
    std::vector<signed char> site_known;
    std::vector<char> model;
};

enum Answer { NO_ANSWER = 0, SATISFIABLE = 10, UNSATISFIABLE = 20 };

// A cone limit that no design reaches
const int WHOLE = 1 << 30;

// What one SAT thread found for one fault
struct Verdict {
    int status;
    std::vector<std::pair<int, int>> cube;
};

struct SatCounts {
    long calls = 0;
    long known_calls = 0;
    long unknown_sites = 0;
    long variables = 0;
    long clauses = 0;
    double build_seconds = 0;
    double solve_seconds = 0;
};

struct Engine {
    std::vector<std::string> net_names;
    std::vector<Program> programs;
    std::vector<std::string> instance_names;
    std::vector<std::string> instance_cells;
    std::vector<Node> nodes;
    std::vector<int> node_inputs;
    std::vector<int> order;
    std::vector<int> driver;
    std::vector<int> source_kind;
    std::vector<int> observe;
    std::vector<int> observe_instance;
    std::vector<int> region;
    std::vector<char> known_ever;
    std::vector<char> dead;
    std::vector<int> passable_first;
    std::vector<char> passable;
    std::vector<char> ideal_testable;
    std::vector<char> clock;
    std::vector<char> memory_side;
    bool has_holds = false;
    std::vector<int> fanout_first;
    std::vector<int> fanout_nodes;
    std::vector<int> controls;
    std::vector<int> control_of;
    std::vector<PinFault> pins;
    std::vector<Fault> faults;
    std::vector<int> pin_fault;  // two per pin: class of stuck-at-0 and stuck-at-1
    std::vector<char> memory_fault;
    int max_level = 0;

    // Simulation state
    std::vector<Pair> good;
    std::vector<Word> block;
    std::vector<Worker> workers;
    int threads = 1;

    // Kept patterns, each a bit per control
    std::vector<std::vector<Word>> patterns;
    std::vector<int> pattern_mode;
    std::vector<int> pattern_source;

    // Reach to observation points
    std::vector<char> reach_capture;
    std::vector<char> reach_ideal;

    std::string error;

    uint64_t random_state = 1;

    Word random_word() {
        // splitmix64
        uint64_t z = (random_state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }

    bool load(const char* path);
    void levelize();
    void collapse();
    Pair evaluate(const Node& node, const std::vector<Pair>& values) const;
    Pair run_program(const Program& program, Pair* slots) const;
    int origin(int net) const;
    bool locally_redundant(int site, int held);
    void find_dead();
    void size_cone(Cone& cone) const;
    bool blocked_by_unknown(Cone& cone, int index) const;
    void simulate_good(int mode);
    Word propagate(int index, int mode, Worker& worker, Word wanted = ALL);
    std::vector<char> confirm(const std::vector<std::pair<int, int>>& tests);
    void set_threads(int count);
    std::vector<Word> propagate_all(int mode, const std::vector<char>& skip);
    int run_block(int mode, int status);
    int random_phase(int mode, int max_blocks, int stall_blocks, int status);
    int compact();
    template <typename LitOf>
    LitPair encode_node(Encoder& encoder, const Node& node, LitOf lit_of) const {
        const int T = 1, F = -1;
        const Program& program = programs[node.program];
        LitPair slots[64];
        for (int k = 0; k < node.count; ++k) slots[k] = lit_of(node_inputs[node.first + k]);
        int slot = program.inputs;
        for (const Op& op : program.ops) {
            LitPair& out = slots[slot++];
            const LitPair a = slots[op.a];
            const LitPair b = op.code == 'a' || op.code == 'o' || op.code == 'x' ? slots[op.b] : LitPair{T, F};
            switch (op.code) {
            case 'b': out = a; break;
            case 'n': out = {a.zero, a.one}; break;
            case 'a':
                if (binary(a) && binary(b)) {
                    int y = encoder.land(a.one, b.one);
                    out = {y, -y};
                } else {
                    out = {encoder.land(a.one, b.one), encoder.lor(a.zero, b.zero)};
                }
                break;
            case 'o':
                if (binary(a) && binary(b)) {
                    int y = encoder.lor(a.one, b.one);
                    out = {y, -y};
                } else {
                    out = {encoder.lor(a.one, b.one), encoder.land(a.zero, b.zero)};
                }
                break;
            case 'x':
                if (binary(a) && binary(b)) {
                    int y = encoder.lxor(a.one, b.one);
                    out = {y, -y};
                } else {
                    out = {encoder.lor(encoder.land(a.one, b.zero), encoder.land(a.zero, b.one)),
                           encoder.lor(encoder.land(a.one, b.one), encoder.land(a.zero, b.zero))};
                }
                break;
            case '0': out = {F, T}; break;
            case '1': out = {T, F}; break;
            }
        }
        return slots[slot - 1];
    }

    void static_classes();
    int ideal_phase(int blocks);
    int build_cnf(Cone& cone, int index, int mode, int support_limit, int points) const;
    void build_known_cnf(Cone& cone, int net) const;
    int solve(Cone& cone, int budget, SatCounts& counts) const;
    bool site_unknown(Cone& cone, int site, int budget, SatCounts& counts) const;
    int ideal_verdict(Cone& cone, int index, int budget, SatCounts& counts, bool whole) const;
    Verdict try_fault(Cone& cone, int index, int budget, SatCounts& counts, bool whole) const;
    int deterministic(int budget, int retry_budget, int batch, double seconds, const char* log_path, long* out);
};

// Model file

bool Engine::load(const char* path) {
    std::ifstream in(path);
    if (!in) {
        error = std::string("can't open ") + path;
        return false;
    }
    std::string word;
    int count;
    std::string line;

    in >> word >> count;
    std::getline(in, line);
    net_names.resize(count);
    for (auto& name : net_names) std::getline(in, name);

    in >> word >> count;
    std::getline(in, line);
    programs.resize(count);
    for (auto& program : programs) {
        std::getline(in, line);
        std::istringstream words(line);
        words >> program.inputs;
        std::string code;
        while (words >> code) {
            Op op{code[0], 0, 0};
            if (code == "c0") op.code = '0';
            else if (code == "c1") op.code = '1';
            else if (code == "n" || code == "b") words >> op.a;
            else words >> op.a >> op.b;
            program.ops.push_back(op);
        }
        if (program.ops.empty() || program.inputs + program.ops.size() > 64) {
            error = "a program of " + std::to_string(program.ops.size()) + " ops";
            return false;
        }
    }

    in >> word >> count;
    instance_names.resize(count);
    instance_cells.resize(count);
    for (int i = 0; i < count; ++i) in >> instance_names[i] >> instance_cells[i];

    int nets = net_names.size();
    driver.assign(nets, -1);
    source_kind.assign(nets, NONE);
    observe.assign(nets, 0);
    observe_instance.assign(nets, -1);
    clock.assign(nets, 0);

    in >> word >> count;
    nodes.resize(count);
    for (int i = 0; i < count; ++i) {
        Node& node = nodes[i];
        in >> node.program >> node.output >> node.instance >> node.count;
        node.first = node_inputs.size();
        for (int k = 0; k < node.count; ++k) {
            int net;
            in >> net;
            node_inputs.push_back(net);
        }
        if (node.program < 0 || node.program >= (int)programs.size() || programs[node.program].inputs != node.count) {
            error = "node of " + net_names[node.output] + " does not match its program";
            return false;
        }
        if (driver[node.output] != -1) {
            error = "net " + net_names[node.output] + " has two drivers";
            return false;
        }
        driver[node.output] = i;
    }

    in >> word >> count;
    const char* kinds[] = {"free", "state", "scan_enable", "clock", "unknown", "tie0", "tie1", "hold0", "hold1"};
    for (int i = 0; i < count; ++i) {
        int net;
        in >> word >> net;
        int kind = -1;
        for (int k = 0; k < 9; ++k)
            if (word == kinds[k]) kind = k;
        if (kind < 0 || driver[net] != -1 || source_kind[net] != NONE) {
            error = "bad source " + word + " on " + net_names[net];
            return false;
        }
        source_kind[net] = kind;
        if (kind == FREE || kind == STATE) controls.push_back(net);
        if (kind == HOLD0 || kind == HOLD1) has_holds = true;
    }

    in >> word >> count;
    for (int i = 0; i < count; ++i) {
        int net, mask, instance;
        in >> net >> mask >> instance;
        observe[net] |= mask;
        observe_instance[net] = instance;
    }

    in >> word >> count;
    for (int i = 0; i < count; ++i) {
        int net;
        in >> net;
        clock[net] = 1;
    }

    in >> word >> count;
    pins.resize(count);
    for (auto& pin : pins) in >> pin.instance >> pin.pin >> pin.site >> pin.output;
    if (!in) {
        error = "model file ends early";
        return false;
    }

    // Macro outputs, which older models don't list
    memory_side.assign(nets, 0);
    if (in >> word >> count) {
        for (int i = 0; i < count; ++i) {
            int net;
            in >> net;
            if (!in || net < 0 || net >= nets || source_kind[net] != UNKNOWN) {
                error = "bad macro output in the model";
                return false;
            }
            memory_side[net] = 1;
        }
    }

    for (int net = 0; net < nets; ++net) {
        if (driver[net] == -1 && source_kind[net] == NONE) {
            error = "net " + net_names[net] + " has no driver";
            return false;
        }
    }
    control_of.assign(nets, -1);
    for (size_t i = 0; i < controls.size(); ++i) control_of[controls[i]] = i;

    // Readers of each net
    std::vector<int> counts(nets + 1, 0);
    for (const auto& node : nodes)
        for (int k = 0; k < node.count; ++k) counts[node_inputs[node.first + k] + 1]++;
    for (int net = 0; net < nets; ++net) counts[net + 1] += counts[net];
    fanout_first = counts;
    fanout_nodes.resize(counts[nets]);
    std::vector<int> fill(counts.begin(), counts.end() - 1);
    for (size_t i = 0; i < nodes.size(); ++i)
        for (int k = 0; k < nodes[i].count; ++k) fanout_nodes[fill[node_inputs[nodes[i].first + k]]++] = i;

    levelize();
    if (!error.empty()) return false;
    collapse();

    // The macro side of each read-data mux: nets that only macro outputs
    // drive, through buffers, inverters and branches
    for (int i : order) {
        const Node& node = nodes[i];
        bool all = node.count > 0;
        for (int k = 0; k < node.count && all; ++k) all = memory_side[node_inputs[node.first + k]];
        if (all) memory_side[node.output] = 1;
    }
    memory_fault.assign(faults.size(), 0);
    for (size_t p = 0; p < pins.size(); ++p)
        if (memory_side[pins[p].site])
            for (int value = 0; value < 2; ++value) memory_fault[pin_fault[2 * p + value]] = 1;

    // Where a net is seen: the cell or port of an observation point that it
    // reaches, for grouping the faults left
    region.assign(nets, -1);
    for (int net = 0; net < nets; ++net)
        if (observe[net]) region[net] = observe_instance[net] >= 0 ? observe_instance[net] : -2 - net;
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
        const Node& node = nodes[*it];
        for (int k = 0; k < node.count; ++k) {
            int net = node_inputs[node.first + k];
            if (region[net] == -1) region[net] = region[node.output];
        }
    }
    known_ever.assign(nets, 0);
    ideal_testable.assign(faults.size(), 0);

    good.resize(nets);
    block.resize(controls.size());
    set_threads(1);
    return true;
}

void Engine::size_cone(Cone& cone) const {
    int nets = net_names.size();
    cone.stamp.assign(nets, 0);
    cone.cone_stamp.assign(nodes.size(), 0);
    cone.useful_stamp.assign(nodes.size(), 0);
    cone.reached_inputs.assign(nodes.size(), 0);
    cone.good_one.resize(nets);
    cone.good_zero.resize(nets);
    cone.bad_one.resize(nets);
    cone.bad_zero.resize(nets);
    cone.site_known.assign(nets, -1);
}

void Engine::levelize() {
    int nets = net_names.size();
    std::vector<int> waiting(nodes.size());
    std::vector<int> net_level(nets, 0);
    std::vector<int> ready;
    for (size_t i = 0; i < nodes.size(); ++i) {
        int pending = 0;
        for (int k = 0; k < nodes[i].count; ++k)
            if (driver[node_inputs[nodes[i].first + k]] != -1) pending++;
        waiting[i] = pending;
        if (pending == 0) ready.push_back(i);
    }
    order.clear();
    while (!ready.empty()) {
        int i = ready.back();
        ready.pop_back();
        Node& node = nodes[i];
        int level = 0;
        for (int k = 0; k < node.count; ++k) level = std::max(level, net_level[node_inputs[node.first + k]]);
        node.level = level + 1;
        max_level = std::max(max_level, node.level);
        net_level[node.output] = node.level;
        order.push_back(i);
        for (int f = fanout_first[node.output]; f < fanout_first[node.output + 1]; ++f) {
            int reader = fanout_nodes[f];
            // a node may read one net on several inputs
            for (int k = 0; k < nodes[reader].count; ++k)
                if (node_inputs[nodes[reader].first + k] == node.output)
                    if (--waiting[reader] == 0) ready.push_back(reader);
        }
    }
    if (order.size() != nodes.size()) {
        error = "the capture model has a combinational loop";
        return;
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
}

Pair Engine::evaluate(const Node& node, const std::vector<Pair>& values) const {
    Pair slots[64];
    for (int k = 0; k < node.count; ++k) slots[k] = values[node_inputs[node.first + k]];
    return run_program(programs[node.program], slots);
}

Pair Engine::run_program(const Program& program, Pair* slots) const {
    int slot = program.inputs;
    for (const Op& op : program.ops) {
        Pair& out = slots[slot++];
        const Pair& a = slots[op.a];
        const Pair& b = slots[op.b];
        switch (op.code) {
        case 'b': out = a; break;
        case 'n': out = {a.zero, a.one}; break;
        case 'a': out = {a.one & b.one, a.zero | b.zero}; break;
        case 'o': out = {a.one | b.one, a.zero & b.zero}; break;
        case 'x': out = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; break;
        case '0': out = {0, ALL}; break;
        case '1': out = {ALL, 0}; break;
        }
    }
    return slots[slot - 1];
}

// Fault classes

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(int size) : parent(size) {
        for (int i = 0; i < size; ++i) parent[i] = i;
    }
    int find(int x) {
        while (parent[x] != x) x = parent[x] = parent[parent[x]];
        return x;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    }
};

void Engine::collapse() {
    int nets = net_names.size();
    UnionFind sets(2 * nets);

    // On a clock net either stuck value stops the pulse
    for (int net = 0; net < nets; ++net)
        if (clock[net]) sets.join(2 * net, 2 * net + 1);

    // An input held at a value that fixes the node's output is that output's
    // fault, where the input site feeds this node alone
    std::vector<Pair> values(nets);
    for (size_t i = 0; i < nodes.size(); ++i) {
        const Node& node = nodes[i];
        if (node.count > 12 || observe[node.output] || source_kind[node.output] != NONE) continue;
        for (int k = 0; k < node.count; ++k) {
            int site = node_inputs[node.first + k];
            if (fanout_first[site + 1] - fanout_first[site] != 1 || observe[site]) continue;
            bool repeated = false;
            for (int j = 0; j < node.count; ++j)
                if (j != k && node_inputs[node.first + j] == site) repeated = true;
            if (repeated) continue;
            for (int value = 0; value < 2; ++value) {
                int held = clock[site] ? 0 : value;
                // every combination of the other inputs, 64 at a time
                int others = node.count - 1;
                int combinations = 1 << others;
                Word seen_one = 0, seen_zero = 0;
                for (int base = 0; base < combinations; base += 64) {
                    int bit = 0;
                    for (int j = 0; j < node.count; ++j) {
                        int net = node_inputs[node.first + j];
                        if (j == k) {
                            values[net] = held ? Pair{ALL, 0} : Pair{0, ALL};
                            continue;
                        }
                        Word w = 0;
                        for (int p = 0; p < 64; ++p)
                            if (((base + p) >> bit) & 1) w |= Word(1) << p;
                        values[net] = {w, ~w};
                        bit++;
                    }
                    Pair out = evaluate(node, values);
                    int valid = std::min(64, combinations - base);
                    Word mask = valid == 64 ? ALL : ((Word(1) << valid) - 1);
                    seen_one |= out.one & mask;
                    seen_zero |= out.zero & mask;
                }
                if (seen_one && seen_zero) continue;
                int fixed = seen_one ? 1 : 0;
                if (clock[node.output] && fixed) continue;
                sets.join(2 * site + value, 2 * node.output + fixed);
            }
        }
    }

    std::vector<int> class_of(2 * nets, -1);
    pin_fault.assign(2 * pins.size(), -1);
    for (size_t p = 0; p < pins.size(); ++p) {
        for (int value = 0; value < 2; ++value) {
            int root = sets.find(2 * pins[p].site + value);
            if (class_of[root] < 0) {
                class_of[root] = faults.size();
                faults.push_back({pins[p].site, value, UNDETECTED, -1});
            }
            pin_fault[2 * p + value] = class_of[root];
        }
    }
}

// Simulation

void Engine::simulate_good(int mode) {
    int nets = net_names.size();
    for (int net = 0; net < nets; ++net) {
        switch (source_kind[net]) {
        case FREE:
        case STATE: {
            Word w = block[control_of[net]];
            good[net] = {w, ~w};
            break;
        }
        case SCAN_ENABLE:
            if (mode == IDEAL) {
                Word w = random_word();
                good[net] = {w, ~w};
            } else {
                good[net] = mode == SHIFT ? Pair{ALL, 0} : Pair{0, ALL};
            }
            break;
        case CLOCK:
        case TIE1:
        case HOLD1:
            good[net] = {ALL, 0};
            break;
        case TIE0:
        case HOLD0:
            good[net] = {0, ALL};
            break;
        case UNKNOWN:
            if (mode == IDEAL) {
                Word w = random_word();
                good[net] = {w, ~w};
            } else {
                good[net] = {0, 0};
            }
            break;
        default:
            break;
        }
    }
    for (int i : order) good[nodes[i].output] = evaluate(nodes[i], good);
    for (auto& worker : workers) worker.faulty = good;
    if (mode == CAPTURE)
        for (int net = 0; net < nets; ++net)
            if (good[net].one | good[net].zero) known_ever[net] = 1;
}

// Effect of one fault on this block, as the patterns that see it. The
// search stops once a wanted pattern sees it, so the other bits may be
// missing.
Word Engine::propagate(int index, int mode, Worker& worker, Word wanted) {
    auto& faulty = worker.faulty;
    auto& dirty = worker.dirty;
    auto& buckets = worker.buckets;
    auto& queued = worker.queued;
    const Fault& fault = faults[index];
    int site = fault.site;
    int held = clock[site] ? 0 : fault.value;
    Pair forced = held ? Pair{ALL, 0} : Pair{0, ALL};
    Word activated = differ(good[site], forced);
    if (!activated) return 0;

    int bit = 1 << mode;
    Word seen = 0;
    if (observe[site] & bit) seen |= activated;
    faulty[site] = forced;
    dirty.push_back(site);
    int low = max_level + 1, high = 0;
    for (int f = fanout_first[site]; f < fanout_first[site + 1]; ++f) {
        int reader = fanout_nodes[f];
        if (!queued[reader]) {
            queued[reader] = 1;
            int level = nodes[reader].level;
            buckets[level].push_back(reader);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    }
    for (int level = low; level <= high && !(seen & wanted); ++level) {
        auto& bucket = buckets[level];
        for (size_t q = 0; q < bucket.size(); ++q) {
            int i = bucket[q];
            queued[i] = 0;
            if (seen & wanted) continue;
            const Node& node = nodes[i];
            Pair out = evaluate(node, faulty);
            if (!(out != faulty[node.output])) continue;
            faulty[node.output] = out;
            dirty.push_back(node.output);
            if (observe[node.output] & bit) seen |= differ(good[node.output], out);
            for (int f = fanout_first[node.output]; f < fanout_first[node.output + 1]; ++f) {
                int reader = fanout_nodes[f];
                if (!queued[reader]) {
                    queued[reader] = 1;
                    int next = nodes[reader].level;
                    buckets[next].push_back(reader);
                    high = std::max(high, next);
                }
            }
        }
        bucket.clear();
    }
    // Leftovers after an early stop
    for (int level = low; level <= high; ++level) {
        for (int i : buckets[level]) queued[i] = 0;
        buckets[level].clear();
    }
    for (int net : dirty) faulty[net] = good[net];
    dirty.clear();
    return seen;
}

void Engine::set_threads(int count) {
    threads = std::max(1, count);
    workers.resize(threads);
    for (auto& worker : workers) {
        worker.faulty.resize(net_names.size());
        worker.buckets.assign(max_level + 1, {});
        worker.queued.assign(nodes.size(), 0);
    }
}

// Every fault not skipped on the good values of this block, spread over the
// threads in interleaved slices
std::vector<Word> Engine::propagate_all(int mode, const std::vector<char>& skip) {
    std::vector<Word> seen(faults.size(), 0);
    auto slice = [&](int t) {
        for (size_t index = t; index < faults.size(); index += threads)
            if (!skip[index]) seen[index] = propagate(index, mode, workers[t]);
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(slice, t);
    slice(0);
    for (auto& thread : pool) thread.join();
    return seen;
}

// Whether each fault is detected, in capture, by the pattern of the block
// that holds its test
std::vector<char> Engine::confirm(const std::vector<std::pair<int, int>>& tests) {
    std::vector<char> detected(tests.size());
    auto slice = [&](int t) {
        for (size_t k = t; k < tests.size(); k += threads) {
            Word bit = Word(1) << tests[k].second;
            detected[k] = (propagate(tests[k].first, CAPTURE, workers[t], bit) & bit) != 0;
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(slice, t);
    slice(0);
    for (auto& thread : pool) thread.join();
    return detected;
}

int Engine::run_block(int mode, int status) {
    simulate_good(mode);
    std::vector<int> detected;
    std::vector<int> first_bit;
    Word keep = 0;
    std::vector<char> skip(faults.size());
    for (size_t index = 0; index < faults.size(); ++index) skip[index] = faults[index].status != UNDETECTED;
    std::vector<Word> all = propagate_all(mode, skip);
    for (size_t index = 0; index < faults.size(); ++index) {
        Word seen = all[index];
        if (!seen) continue;
        int bit = __builtin_ctzll(seen);
        keep |= Word(1) << bit;
        detected.push_back(index);
        first_bit.push_back(bit);
    }
    int pattern_of_bit[64];
    for (int bit = 0; bit < 64; ++bit) {
        pattern_of_bit[bit] = -1;
        if (!((keep >> bit) & 1)) continue;
        std::vector<Word> bits((controls.size() + 63) / 64, 0);
        for (size_t c = 0; c < controls.size(); ++c)
            if ((block[c] >> bit) & 1) bits[c / 64] |= Word(1) << (c % 64);
        pattern_of_bit[bit] = patterns.size();
        patterns.push_back(std::move(bits));
        pattern_mode.push_back(mode);
        pattern_source.push_back(status);
    }
    for (size_t d = 0; d < detected.size(); ++d) {
        faults[detected[d]].status = status;
        faults[detected[d]].pattern = pattern_of_bit[first_bit[d]];
    }
    return detected.size();
}

// Static compaction: the capture patterns are simulated again, newest
// first, and a pattern stays only if it is the first in that order to detect
// some fault. SAT's tests come last and target the hard faults, so they go
// first and the random patterns that only repeat them drop out. Returns the
// count of detected faults that no pattern detects any more, which must be 0.
int Engine::compact() {
    std::vector<int> capture;
    for (size_t p = 0; p < patterns.size(); ++p)
        if (pattern_mode[p] == CAPTURE) capture.push_back(p);
    std::reverse(capture.begin(), capture.end());

    std::vector<char> skip(faults.size(), 1);
    for (size_t index = 0; index < faults.size(); ++index)
        skip[index] = faults[index].status != DETECTED_RANDOM && faults[index].status != DETECTED_DETERMINISTIC;
    std::vector<int> covered_by(faults.size(), -1);
    std::vector<char> needed(patterns.size(), 0);
    for (size_t p = 0; p < patterns.size(); ++p) needed[p] = pattern_mode[p] != CAPTURE;

    for (size_t first = 0; first < capture.size(); first += 64) {
        size_t count = std::min<size_t>(64, capture.size() - first);
        for (size_t c = 0; c < controls.size(); ++c) {
            Word w = 0;
            for (size_t k = 0; k < count; ++k)
                if ((patterns[capture[first + k]][c / 64] >> (c % 64)) & 1) w |= Word(1) << k;
            block[c] = w;
        }
        simulate_good(CAPTURE);
        std::vector<Word> seen = propagate_all(CAPTURE, skip);
        Word valid = count == 64 ? ALL : (Word(1) << count) - 1;
        for (size_t index = 0; index < faults.size(); ++index) {
            Word bits = seen[index] & valid;
            if (!bits) continue;
            int pattern = capture[first + __builtin_ctzll(bits)];
            covered_by[index] = pattern;
            needed[pattern] = 1;
            skip[index] = 1;
        }
    }

    // Kept patterns in their old order, and each fault on its new pattern
    std::vector<int> renumber(patterns.size(), -1);
    std::vector<std::vector<Word>> kept;
    std::vector<int> kept_mode, kept_source;
    for (size_t p = 0; p < patterns.size(); ++p) {
        if (!needed[p]) continue;
        renumber[p] = kept.size();
        kept.push_back(std::move(patterns[p]));
        kept_mode.push_back(pattern_mode[p]);
        kept_source.push_back(pattern_source[p]);
    }
    int lost = 0;
    for (size_t index = 0; index < faults.size(); ++index) {
        Fault& fault = faults[index];
        if (fault.status == DETECTED_RANDOM || fault.status == DETECTED_DETERMINISTIC) {
            if (covered_by[index] < 0) lost++;
            else fault.pattern = renumber[covered_by[index]];
        } else if (fault.pattern >= 0) {
            fault.pattern = renumber[fault.pattern];
        }
    }
    patterns = std::move(kept);
    pattern_mode = std::move(kept_mode);
    pattern_source = std::move(kept_source);
    return lost;
}

// Faults that random patterns find once the SRAMs are open to view: their
// read data random and their inputs observed. Only a flag is kept, since
// such patterns can't be applied.
int Engine::ideal_phase(int blocks) {
    int found = 0;
    for (int b = 0; b < blocks; ++b) {
        for (auto& word : block) word = random_word();
        simulate_good(IDEAL);
        std::vector<char> skip(faults.size());
        for (size_t index = 0; index < faults.size(); ++index)
            skip[index] = faults[index].status != UNDETECTED || ideal_testable[index];
        std::vector<Word> seen = propagate_all(IDEAL, skip);
        for (size_t index = 0; index < faults.size(); ++index) {
            if (seen[index]) {
                ideal_testable[index] = 1;
                found++;
            }
        }
    }
    return found;
}

int Engine::random_phase(int mode, int max_blocks, int stall_blocks, int status) {
    int total = 0, quiet = 0;
    for (int b = 0; b < max_blocks && quiet < stall_blocks; ++b) {
        for (auto& word : block) word = random_word();
        int found = run_block(mode, status);
        total += found;
        quiet = found ? 0 : quiet + 1;
    }
    return total;
}

// Faults that need no search: a site held at the stuck value whatever the
// inputs, and a site that reaches no observation point even with the SRAMs
// open to view
// Net that a net copies through buffers and branches
int Engine::origin(int net) const {
    while (driver[net] >= 0) {
        const Node& node = nodes[driver[net]];
        const Program& program = programs[node.program];
        if (node.count != 1 || program.ops.size() != 1 || program.ops[0].code != 'b') break;
        net = node_inputs[node.first];
    }
    return net;
}

// A fault that changes no reader's output for any value of the reader's
// inputs, taking pins on one net as equal, as where a cell has one net on
// two pins
bool Engine::locally_redundant(int site, int held) {
    if (observe[site] || clock[site] || fanout_first[site] == fanout_first[site + 1]) return false;
    std::vector<Pair> values(0);
    for (int f = fanout_first[site]; f < fanout_first[site + 1]; ++f) {
        const Node& node = nodes[fanout_nodes[f]];
        if (node.count > 12) return false;
        std::vector<int> origins;
        std::vector<int> slot_origin(node.count);
        for (int k = 0; k < node.count; ++k) {
            int net = node_inputs[node.first + k];
            int from = origin(net);
            auto found = std::find(origins.begin(), origins.end(), from);
            slot_origin[k] = found - origins.begin();
            if (found == origins.end()) origins.push_back(from);
        }
        int combinations = 1 << origins.size();
        const Program& program = programs[node.program];
        for (int base = 0; base < combinations; base += 64) {
            Pair good_slots[64], bad_slots[64];
            for (int k = 0; k < node.count; ++k) {
                Word w = 0;
                for (int p = 0; p < 64; ++p)
                    if (((base + p) >> slot_origin[k]) & 1) w |= Word(1) << p;
                good_slots[k] = {w, ~w};
                bad_slots[k] = node_inputs[node.first + k] == site ? (held ? Pair{ALL, 0} : Pair{0, ALL}) : good_slots[k];
            }
            Pair good_out = run_program(program, good_slots);
            Pair bad_out = run_program(program, bad_slots);
            int valid = std::min(64, combinations - base);
            Word mask = valid == 64 ? ALL : ((Word(1) << valid) - 1);
            if (differ(good_out, bad_out) & mask) return false;
        }
    }
    return true;
}

// Nets that the SRAMs' unknown read data keeps unknown in every capture, and
// for each node input whether a known change there can reach the output as a
// known change while those nets are unknown. Both judge each node alone, over
// every value of its other inputs, so they err towards known and passable.
void Engine::find_dead() {
    int nets = net_names.size();
    dead.assign(nets, 0);
    for (int net = 0; net < nets; ++net) dead[net] = source_kind[net] == UNKNOWN;
    passable_first.assign(nodes.size() + 1, 0);
    for (size_t i = 0; i < nodes.size(); ++i) passable_first[i + 1] = passable_first[i] + nodes[i].count;
    passable.assign(passable_first.back(), 1);

    for (int i : order) {
        const Node& node = nodes[i];
        if (node.count > 12) continue;
        bool any_dead = false;
        for (int k = 0; k < node.count; ++k) any_dead |= dead[node_inputs[node.first + k]];
        if (!any_dead) continue;
        const Program& program = programs[node.program];
        int combinations = 1 << node.count;

        // Output known for some values of the live inputs
        bool known = false;
        for (int base = 0; base < combinations && !known; base += 64) {
            Pair slots[64];
            for (int k = 0; k < node.count; ++k) {
                if (dead[node_inputs[node.first + k]]) {
                    slots[k] = {0, 0};
                    continue;
                }
                Word w = 0;
                for (int p = 0; p < 64; ++p)
                    if (((base + p) >> k) & 1) w |= Word(1) << p;
                slots[k] = {w, ~w};
            }
            Pair out = run_program(program, slots);
            int valid = std::min(64, combinations - base);
            Word mask = valid == 64 ? ALL : ((Word(1) << valid) - 1);
            known = ((out.one | out.zero) & mask) != 0;
        }
        if (!known) dead[node.output] = 1;

        // A live input passes a change if flipping it alone gives two known,
        // different outputs for some values of the others
        for (int k = 0; k < node.count; ++k) {
            if (dead[node_inputs[node.first + k]]) {
                passable[passable_first[i] + k] = 0;
                continue;
            }
            bool passes = false;
            for (int base = 0; base < combinations && !passes; base += 64) {
                Pair low[64], high[64];
                for (int j = 0; j < node.count; ++j) {
                    if (j != k && dead[node_inputs[node.first + j]]) {
                        low[j] = high[j] = {0, 0};
                        continue;
                    }
                    Word w = 0;
                    for (int p = 0; p < 64; ++p)
                        if (((base + p) >> j) & 1) w |= Word(1) << p;
                    low[j] = high[j] = {w, ~w};
                }
                low[k] = {0, ALL};
                high[k] = {ALL, 0};
                Pair a = run_program(program, low);
                Pair b = run_program(program, high);
                int valid = std::min(64, combinations - base);
                Word mask = valid == 64 ? ALL : ((Word(1) << valid) - 1);
                passes = (differ(a, b) & mask) != 0;
            }
            passable[passable_first[i] + k] = passes;
        }
    }
}

// True when no known change can get from the fault's site to a capture
// observation point: on every path some node takes the change through one
// input that does not pass it. Where two inputs of a node carry the change,
// the node counts as passing.
bool Engine::blocked_by_unknown(Cone& cone, int index) const {
    int site = faults[index].site;
    int bit = 1 << CAPTURE;
    if (observe[site] & bit) return false;
    std::vector<int> touched;
    auto& stamp = cone.stamp;
    auto& reached_inputs = cone.reached_inputs;
    int epoch = ++cone.epoch;
    stamp[site] = epoch;
    std::vector<std::vector<int>> by_level(max_level + 1);
    auto reach = [&](int net) {
        for (int f = fanout_first[net]; f < fanout_first[net + 1]; ++f) {
            int reader = fanout_nodes[f];
            if (reached_inputs[reader]++ == 0) {
                touched.push_back(reader);
                by_level[nodes[reader].level].push_back(reader);
            }
        }
    };
    reach(site);
    bool open = false;
    for (int level = 0; level <= max_level && !open; ++level) {
        for (int i : by_level[level]) {
            const Node& node = nodes[i];
            bool passes = reached_inputs[i] > 1;
            for (int k = 0; k < node.count && !passes; ++k)
                if (stamp[node_inputs[node.first + k]] == epoch && passable[passable_first[i] + k]) passes = true;
            if (!passes) continue;
            stamp[node.output] = epoch;
            if (observe[node.output] & bit) {
                open = true;
                break;
            }
            reach(node.output);
        }
    }
    for (int i : touched) reached_inputs[i] = 0;
    return !open;
}

void Engine::static_classes() {
    int nets = net_names.size();

    // Constants with the held inputs at their values, and with them free
    std::vector<Pair> loose(nets);
    for (int net = 0; net < nets; ++net) {
        switch (source_kind[net]) {
        case FREE: case STATE: case SCAN_ENABLE: case UNKNOWN: good[net] = {0, 0}; break;
        case CLOCK: case TIE1: case HOLD1: good[net] = {ALL, 0}; break;
        case TIE0: case HOLD0: good[net] = {0, ALL}; break;
        default: break;
        }
        loose[net] = source_kind[net] == HOLD0 || source_kind[net] == HOLD1 ? Pair{0, 0} : good[net];
    }
    for (int i : order) {
        good[nodes[i].output] = evaluate(nodes[i], good);
        loose[nodes[i].output] = evaluate(nodes[i], loose);
    }

    reach_capture.assign(nets, 0);
    reach_ideal.assign(nets, 0);
    for (int net = 0; net < nets; ++net) {
        reach_capture[net] = (observe[net] & (1 << CAPTURE)) != 0;
        reach_ideal[net] = (observe[net] & (1 << IDEAL)) != 0;
    }
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
        const Node& node = nodes[*it];
        for (int k = 0; k < node.count; ++k) {
            int net = node_inputs[node.first + k];
            reach_capture[net] |= reach_capture[node.output];
            reach_ideal[net] |= reach_ideal[node.output];
        }
    }
    for (auto& fault : faults) {
        if (fault.status != UNDETECTED) continue;
        int held = clock[fault.site] ? 0 : fault.value;
        const Pair& value = good[fault.site];
        size_t index = &fault - &faults[0];
        const Pair& free_value = loose[fault.site];
        bool tied = (held && value.one) || (!held && value.zero);
        bool tied_free = (held && free_value.one) || (!held && free_value.zero);
        if (memory_fault[index] && reach_ideal[fault.site] && !locally_redundant(fault.site, held))
            fault.status = MEMORY_TEST;
        else if (tied && !tied_free) fault.status = HELD;
        else if (tied) fault.status = TIED;
        else if (!reach_ideal[fault.site]) fault.status = UNOBSERVABLE;
        else if (locally_redundant(fault.site, held)) fault.status = REDUNDANT_IN_CELL;
    }
    find_dead();
}

// CNF of a fault's cone: the good circuit behind every observation point
// that the fault reaches, a faulty copy of its fanout cone and the miter

int Engine::build_cnf(Cone& cone, int index, int mode, int support_limit, int restricted_points) const {
    auto& clauses = cone.clauses;
    auto& control_vars = cone.control_vars;
    int& variables = cone.variables;
    auto& stamp = cone.stamp;
    int& epoch = cone.epoch;
    auto& good_one = cone.good_one;
    auto& good_zero = cone.good_zero;
    auto& cone_stamp = cone.cone_stamp;
    auto& useful_stamp = cone.useful_stamp;
    auto& bad_one = cone.bad_one;
    auto& bad_zero = cone.bad_zero;
    bool& restricted = cone.restricted;
    clauses.clear();
    control_vars.clear();
    variables = 1;
    Encoder encoder{clauses, variables};
    encoder.clause({1});
    const int T = 1, F = -1;
    int bit = 1 << (mode == RELEASED ? IDEAL : mode);
    bool open_view = mode == IDEAL || mode == RELEASED;

    const Fault& fault = faults[index];
    int site = fault.site;
    ++epoch;

    // Fanout cone and the observation points in it
    std::vector<int> fanout;
    std::vector<int> observed;
    std::vector<int> work;
    if (observe[site] & bit) observed.push_back(site);
    for (int f = fanout_first[site]; f < fanout_first[site + 1]; ++f) work.push_back(fanout_nodes[f]);
    while (!work.empty()) {
        int i = work.back();
        work.pop_back();
        if (cone_stamp[i] == epoch) continue;
        cone_stamp[i] = epoch;
        fanout.push_back(i);
        int out = nodes[i].output;
        if (observe[out] & bit) observed.push_back(out);
        for (int f = fanout_first[out]; f < fanout_first[out + 1]; ++f) work.push_back(fanout_nodes[f]);
    }
    if (observed.empty()) return 1;

    // A cone too large to solve whole keeps its nearest observation points
    // only, and then a miter without a solution proves nothing
    restricted = false;
    std::vector<int> all_observed = observed;
    for (int attempt = 0; attempt < 2; ++attempt) {
        size_t reached = 0;
        ++epoch;
        for (int net : observed) work.push_back(net);
        while (!work.empty() && reached <= (size_t)support_limit) {
            int net = work.back();
            work.pop_back();
            if (stamp[net] == epoch) continue;
            stamp[net] = epoch;
            int i = driver[net];
            if (i < 0) continue;
            reached++;
            const Node& node = nodes[i];
            for (int k = 0; k < node.count; ++k) work.push_back(node_inputs[node.first + k]);
        }
        work.clear();
        if (reached <= (size_t)support_limit || (int)observed.size() <= restricted_points) break;
        std::sort(observed.begin(), observed.end(), [&](int a, int b) {
            int la = driver[a] >= 0 ? nodes[driver[a]].level : 0;
            int lb = driver[b] >= 0 ? nodes[driver[b]].level : 0;
            return la < lb;
        });
        observed.resize(restricted_points);
        restricted = true;
    }
    // cone_stamp must stay on this fault's epoch for the steps below
    ++epoch;
    for (int i : fanout) cone_stamp[i] = epoch;

    // Cone nodes that lead to an observation point, and the good circuit
    // behind those points
    std::vector<int> support;
    for (int net : observed) work.push_back(net);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        if (stamp[net] == epoch) continue;
        stamp[net] = epoch;
        int i = driver[net];
        if (i < 0) continue;
        support.push_back(i);
        if (cone_stamp[i] == epoch) useful_stamp[i] = epoch;
        const Node& node = nodes[i];
        for (int k = 0; k < node.count; ++k) work.push_back(node_inputs[node.first + k]);
    }
    std::sort(support.begin(), support.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });


    // Sources behind the observation points
    auto good_of = [&](int net) { return LitPair{good_one[net], good_zero[net]}; };
    auto set_source = [&](int net) {
        LitPair pair{F, F};
        switch (source_kind[net]) {
        case FREE:
        case STATE: {
            int v = encoder.fresh();
            control_vars.push_back(control_of[net]);
            control_vars.push_back(v);
            pair = {v, -v};
            break;
        }
        case SCAN_ENABLE:
            if (open_view) {
                int v = encoder.fresh();
                pair = {v, -v};
            } else {
                pair = mode == SHIFT ? LitPair{T, F} : LitPair{F, T};
            }
            break;
        case CLOCK: case TIE1: pair = {T, F}; break;
        case TIE0: pair = {F, T}; break;
        case HOLD0:
        case HOLD1:
            if (mode == RELEASED) {
                int v = encoder.fresh();
                pair = {v, -v};
            } else {
                pair = source_kind[net] == HOLD1 ? LitPair{T, F} : LitPair{F, T};
            }
            break;
        case UNKNOWN:
            if (open_view) {
                int v = encoder.fresh();
                pair = {v, -v};
            } else {
                pair = {F, F};
            }
            break;
        default: break;
        }
        good_one[net] = pair.one;
        good_zero[net] = pair.zero;
    };
    ++epoch;
    auto visit_source = [&](int net) {
        if (driver[net] < 0 && stamp[net] != epoch) {
            stamp[net] = epoch;
            set_source(net);
        }
    };
    for (int net : observed) visit_source(net);
    for (int i : support) {
        const Node& node = nodes[i];
        for (int k = 0; k < node.count; ++k) visit_source(node_inputs[node.first + k]);
    }
    // cone_stamp and useful_stamp keep the previous epoch
    int cone_epoch = epoch - 1;

    for (int i : support) {
        LitPair out = encode_node(encoder, nodes[i], good_of);
        good_one[nodes[i].output] = out.one;
        good_zero[nodes[i].output] = out.zero;
    }

    // Faulty copy
    int held = clock[site] ? 0 : fault.value;
    ++epoch;
    auto bad_of = [&](int net) {
        if (stamp[net] == epoch) return LitPair{bad_one[net], bad_zero[net]};
        return LitPair{good_one[net], good_zero[net]};
    };
    stamp[site] = epoch;
    bad_one[site] = held ? T : F;
    bad_zero[site] = held ? F : T;
    for (int i : support) {
        if (useful_stamp[i] != cone_epoch) continue;
        LitPair out = encode_node(encoder, nodes[i], bad_of);
        int net = nodes[i].output;
        stamp[net] = epoch;
        bad_one[net] = out.one;
        bad_zero[net] = out.zero;
    }

    // Miter
    std::vector<int> differences;
    for (int net : observed) {
        LitPair g = good_of(net);
        LitPair b = bad_of(net);
        int d;
        if (binary(g) && binary(b)) d = encoder.lxor(g.one, b.one);
        else d = encoder.lor(encoder.land(g.one, b.zero), encoder.land(g.zero, b.one));
        if (d != F) differences.push_back(d);
    }
    if (differences.empty()) {
        clauses.push_back(-1);
        clauses.push_back(0);
    } else {
        for (int d : differences) clauses.push_back(d);
        clauses.push_back(0);
    }
    return 0;
}

// CNF that holds when a net of the capture model has a known value, over
// its fanin cone alone
void Engine::build_known_cnf(Cone& cone, int target) const {
    auto& clauses = cone.clauses;
    auto& control_vars = cone.control_vars;
    int& variables = cone.variables;
    auto& stamp = cone.stamp;
    int& epoch = cone.epoch;
    auto& good_one = cone.good_one;
    auto& good_zero = cone.good_zero;
    clauses.clear();
    control_vars.clear();
    variables = 1;
    Encoder encoder{clauses, variables};
    encoder.clause({1});
    const int T = 1, F = -1;
    ++epoch;
    std::vector<int> support;
    std::vector<int> work{target};
    std::vector<int> sources;
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        if (stamp[net] == epoch) continue;
        stamp[net] = epoch;
        int i = driver[net];
        if (i < 0) {
            sources.push_back(net);
            continue;
        }
        support.push_back(i);
        const Node& node = nodes[i];
        for (int k = 0; k < node.count; ++k) work.push_back(node_inputs[node.first + k]);
    }
    std::sort(support.begin(), support.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    for (int net : sources) {
        LitPair pair{F, F};
        switch (source_kind[net]) {
        case FREE: case STATE: {
            int v = encoder.fresh();
            control_vars.push_back(control_of[net]);
            control_vars.push_back(v);
            pair = {v, -v};
            break;
        }
        case SCAN_ENABLE: pair = {F, T}; break;
        case CLOCK: case TIE1: case HOLD1: pair = {T, F}; break;
        case TIE0: case HOLD0: pair = {F, T}; break;
        default: break;
        }
        good_one[net] = pair.one;
        good_zero[net] = pair.zero;
    }
    for (int i : support) {
        LitPair out = encode_node(encoder, nodes[i], [&](int net) { return LitPair{good_one[net], good_zero[net]}; });
        good_one[nodes[i].output] = out.one;
        good_zero[nodes[i].output] = out.zero;
    }
    int known = encoder.lor(good_one[target], good_zero[target]);
    clauses.push_back(known);
    clauses.push_back(0);
}

// SAT

// SATISFIABLE with the controls' values in cone.model, UNSATISFIABLE, or
// NO_ANSWER when the conflict budget ran out. A fresh solver for every call
// keeps each answer independent of the order the faults come in.
int Engine::solve(Cone& cone, int budget, SatCounts& counts) const {
    auto start = std::chrono::steady_clock::now();
    CaDiCaL::Solver solver;
    solver.set("quiet", 1);
    solver.reserve(cone.variables);
    for (int lit : cone.clauses) solver.add(lit);
    solver.limit("conflicts", budget);
    int answer = solver.solve();
    cone.model.clear();
    if (answer == SATISFIABLE)
        for (size_t k = 1; k < cone.control_vars.size(); k += 2) cone.model.push_back(solver.val(cone.control_vars[k]) > 0);
    counts.calls++;
    counts.variables += cone.variables;
    counts.clauses += std::count(cone.clauses.begin(), cone.clauses.end(), 0);
    counts.solve_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return answer;
}

// A site that no pattern can make known hides both its faults
bool Engine::site_unknown(Cone& cone, int site, int budget, SatCounts& counts) const {
    if (known_ever[site]) return false;
    if (cone.site_known[site] < 0) {
        auto start = std::chrono::steady_clock::now();
        build_known_cnf(cone, site);
        counts.build_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        counts.known_calls++;
        cone.site_known[site] = solve(cone, budget, counts) != UNSATISFIABLE;
    }
    return !cone.site_known[site];
}

// With the SRAMs open to view: redundant, or blocked by them
int Engine::ideal_verdict(Cone& cone, int index, int budget, SatCounts& counts, bool whole) const {
    if (ideal_testable[index]) return BLOCKED;
    int support = whole ? WHOLE : 20000, points = whole ? WHOLE : 16;
    auto start = std::chrono::steady_clock::now();
    int empty = build_cnf(cone, index, IDEAL, support, points);
    counts.build_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (empty) return UNOBSERVABLE;
    int answer = solve(cone, budget, counts);
    if (answer == SATISFIABLE) return BLOCKED;
    if (answer == NO_ANSWER) return ABORTED;
    if (cone.restricted) return ABORTED_CONE;

    // No test even with the SRAMs open: once more with the held inputs free
    if (!has_holds) return REDUNDANT;
    start = std::chrono::steady_clock::now();
    build_cnf(cone, index, RELEASED, support, points);
    counts.build_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    answer = solve(cone, budget, counts);
    if (answer == SATISFIABLE) return HELD;
    if (answer == NO_ANSWER) return ABORTED;
    return cone.restricted ? ABORTED_CONE : REDUNDANT;
}

Verdict Engine::try_fault(Cone& cone, int index, int budget, SatCounts& counts, bool whole) const {
    if (blocked_by_unknown(cone, index) || site_unknown(cone, faults[index].site, budget, counts)) {
        counts.unknown_sites++;
        return {ideal_verdict(cone, index, budget, counts, whole), {}};
    }

    // A small cone with the nearest observation points first, which finds
    // most tests, then the whole cone, cut where it is large unless the
    // second pass asks for all of it
    auto start = std::chrono::steady_clock::now();
    int empty = build_cnf(cone, index, CAPTURE, whole ? WHOLE : 1500, whole ? WHOLE : 4);
    counts.build_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (empty) return {ideal_verdict(cone, index, budget, counts, whole), {}};
    int answer = solve(cone, budget, counts);
    if (cone.restricted && answer != SATISFIABLE) {
        start = std::chrono::steady_clock::now();
        build_cnf(cone, index, CAPTURE, 20000, 16);
        counts.build_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        answer = solve(cone, budget, counts);
    }

    if (answer == SATISFIABLE) {
        Verdict verdict{DETECTED_DETERMINISTIC, {}};
        for (size_t k = 0; k < cone.model.size(); ++k) verdict.cube.push_back({cone.control_vars[2 * k], cone.model[k]});
        return verdict;
    }
    if (cone.restricted) return {answer == NO_ANSWER ? ABORTED : ABORTED_CONE, {}};
    int status = ideal_verdict(cone, index, budget, counts, whole);
    if (answer == NO_ANSWER && status != REDUNDANT && status != HELD) status = ABORTED;
    return {status, {}};
}

// SAT for every fault left after the random patterns. The faults go in
// batches of a fixed size, solved side by side in the threads, and the tests
// of each batch are then simulated in blocks of 64, which drops the faults
// they find before the next batch is chosen. Each batch depends only on the
// ones before it, so the result is the same at any thread count. A fault
// whose own test does not detect it, or that a pattern detects after SAT
// found no test for it, fails the run.
int Engine::deterministic(int budget, int retry_budget, int batch, double seconds, const char* log_path, long* out) {
    using Clock = std::chrono::steady_clock;
    auto since = [](Clock::time_point from) { return std::chrono::duration<double>(Clock::now() - from).count(); };
    auto start = Clock::now();
    FILE* log = fopen(log_path, "w");
    if (!log) return 1;

    std::vector<int> left;
    for (size_t index = 0; index < faults.size(); ++index)
        if (faults[index].status == UNDETECTED) left.push_back(index);
    std::vector<Cone> cones(threads);
    for (auto& cone : cones) size_cone(cone);
    std::vector<SatCounts> counts(threads);
    long tried = 0, blocks = 0, unconfirmed = 0, contradicted = 0, retried = 0, resolved = 0;
    double sat_wall = 0, simulate_wall = 0, last_note = 0;
    uint64_t saved_state = random_state;

    // One pass over a list of faults: batches side by side in the threads,
    // then their tests packed into blocks of 64 patterns and simulated
    auto pass = [&](const std::vector<int>& list, int pass_budget, bool whole, bool retry) {
        size_t next = 0;
        while (next < list.size() && since(start) < seconds) {
            std::vector<int> chosen;
            while (next < list.size() && (int)chosen.size() < batch) {
                int index = list[next++];
                int status = faults[index].status;
                if (retry && (status == ABORTED || status == ABORTED_CONE)) faults[index].status = status = UNDETECTED;
                if (status == UNDETECTED) chosen.push_back(index);
            }
            tried += chosen.size();
            if (retry) retried += chosen.size();

            // SAT side by side
            auto step = Clock::now();
            std::vector<Verdict> verdicts(chosen.size());
            std::atomic<size_t> taken{0};
            auto work = [&](int t) {
                for (size_t k = taken++; k < chosen.size(); k = taken++)
                    verdicts[k] = try_fault(cones[t], chosen[k], pass_budget, counts[t], whole);
            };
            std::vector<std::thread> pool;
            for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
            work(0);
            for (auto& thread : pool) thread.join();
            sat_wall += since(step);

            // Each test goes into the first pattern of the block whose bits
            // so far agree with it, so one pattern carries several tests.
            // Bits that no test sets stay random.
            step = Clock::now();
            std::vector<std::pair<int, int>> waiting;
            std::vector<Word> assigned(controls.size(), 0);
            int used = 0;
            auto flush = [&]() {
                run_block(CAPTURE, DETECTED_DETERMINISTIC);
                blocks++;
                std::vector<char> detected = confirm(waiting);
                for (size_t k = 0; k < waiting.size(); ++k) {
                    if (detected[k]) continue;
                    unconfirmed++;
                    fprintf(log, "unconfirmed %d: its own test does not detect it\n", waiting[k].first);
                    faults[waiting[k].first].status = ABORTED;
                }
                waiting.clear();
                std::fill(assigned.begin(), assigned.end(), 0);
                used = 0;
            };
            for (size_t k = 0; k < chosen.size(); ++k) {
                // a test of an earlier block may have found it already
                if (verdicts[k].status != DETECTED_DETERMINISTIC || faults[chosen[k]].status != UNDETECTED) continue;
                if (used == 0) {
                    random_state = (uint64_t(1) << 40) + blocks;
                    for (auto& word : block) word = random_word();
                }
                Word clash = 0;
                for (const auto& [control, value] : verdicts[k].cube)
                    clash |= assigned[control] & (value ? ~block[control] : block[control]);
                Word open = used == 64 ? 0 : ~clash & ((Word(1) << used) - 1);
                int bit;
                if (open) {
                    bit = __builtin_ctzll(open);
                } else {
                    if (used == 64) {
                        flush();
                        random_state = (uint64_t(1) << 40) + blocks;
                        for (auto& word : block) word = random_word();
                    }
                    bit = used++;
                }
                Word mask = Word(1) << bit;
                for (const auto& [control, value] : verdicts[k].cube) {
                    if (value) block[control] |= mask;
                    else block[control] &= ~mask;
                    assigned[control] |= mask;
                }
                waiting.push_back({chosen[k], bit});
            }
            if (!waiting.empty()) flush();

            // Verdicts of the faults without a test of their own
            for (size_t k = 0; k < chosen.size(); ++k) {
                int status = verdicts[k].status;
                Fault& fault = faults[chosen[k]];
                if (status == DETECTED_DETERMINISTIC) continue;
                bool detected = fault.status == DETECTED_RANDOM || fault.status == DETECTED_DETERMINISTIC;
                if (!detected) {
                    fault.status = status;
                    continue;
                }
                if (status == REDUNDANT || status == UNOBSERVABLE || status == BLOCKED || status == HELD) {
                    contradicted++;
                    fprintf(log, "contradicted %d: SAT found it %d, a pattern detects it\n", chosen[k], status);
                }
            }
            simulate_wall += since(step);

            if (since(start) - last_note > 30 || next == list.size()) {
                last_note = since(start);
                fprintf(log, "%.0f s: %s%zu of %zu faults looked at, %ld tried, %ld blocks\n", last_note,
                        retry ? "second pass, " : "", next, list.size(), tried, blocks);
                fflush(log);
            }
        }
    };

    // The first pass with the given budget and cut cones, then the aborted
    // faults again with the larger budget on their whole cones
    pass(left, budget, false, false);
    std::vector<int> aborted;
    for (int index : left)
        if (faults[index].status == ABORTED || faults[index].status == ABORTED_CONE) aborted.push_back(index);
    if (retry_budget > 0) pass(aborted, retry_budget, true, true);
    for (int index : aborted) resolved += faults[index].status != ABORTED && faults[index].status != ABORTED_CONE;
    random_state = saved_state;

    long not_tried = 0;
    for (int index : left) not_tried += faults[index].status == UNDETECTED;
    SatCounts total;
    for (const auto& c : counts) {
        total.calls += c.calls;
        total.known_calls += c.known_calls;
        total.unknown_sites += c.unknown_sites;
        total.variables += c.variables;
        total.clauses += c.clauses;
        total.build_seconds += c.build_seconds;
        total.solve_seconds += c.solve_seconds;
    }
    long figures[] = {(long)left.size(), tried, total.calls, total.known_calls, total.unknown_sites, blocks,
                      unconfirmed, contradicted, not_tried, total.variables, total.clauses,
                      long(1000 * total.build_seconds), long(1000 * total.solve_seconds), long(1000 * sat_wall),
                      long(1000 * simulate_wall), long(1000 * since(start)), retried, resolved};
    std::copy(std::begin(figures), std::end(figures), out);
    fprintf(log, "done in %.1f s: SAT %.1f s (threads: %.1f s building, %.1f s solving), simulation %.1f s\n",
            since(start), sat_wall, total.build_seconds, total.solve_seconds, simulate_wall);
    return fclose(log) != 0;
}

}  // namespace

// C interface for the driver

extern "C" {

void* atpg_load(const char* path, char* message, int size) {
    Engine* engine = new Engine;
    if (!engine->load(path)) {
        snprintf(message, size, "%s", engine->error.c_str());
        delete engine;
        return nullptr;
    }
    return engine;
}

void atpg_free(void* handle) { delete static_cast<Engine*>(handle); }

// nets, nodes, controls, pins, faults, levels
void atpg_sizes(void* handle, int* out) {
    Engine* e = static_cast<Engine*>(handle);
    out[0] = e->net_names.size();
    out[1] = e->nodes.size();
    out[2] = e->controls.size();
    out[3] = e->pins.size();
    out[4] = e->faults.size();
    out[5] = e->max_level;
}

void atpg_seed(void* handle, unsigned long long seed) { static_cast<Engine*>(handle)->random_state = seed; }

void atpg_threads(void* handle, int count) { static_cast<Engine*>(handle)->set_threads(count); }

int atpg_random(void* handle, int mode, int max_blocks, int stall_blocks, int status) {
    return static_cast<Engine*>(handle)->random_phase(mode, max_blocks, stall_blocks, status);
}

void atpg_static(void* handle) { static_cast<Engine*>(handle)->static_classes(); }

void atpg_statuses(void* handle, int* out) {
    Engine* e = static_cast<Engine*>(handle);
    for (size_t i = 0; i < e->faults.size(); ++i) out[i] = e->faults[i].status;
}

int atpg_reach_capture(void* handle, int index) {
    Engine* e = static_cast<Engine*>(handle);
    return e->reach_capture[e->faults[index].site];
}

// Figures in the order that atpg.py reads them
int atpg_deterministic(void* handle, int budget, int retry_budget, int batch, double seconds, const char* log,
                       long* out) {
    return static_cast<Engine*>(handle)->deterministic(budget, retry_budget, batch, seconds, log, out);
}

int atpg_ideal(void* handle, int blocks) { return static_cast<Engine*>(handle)->ideal_phase(blocks); }

int atpg_compact(void* handle) { return static_cast<Engine*>(handle)->compact(); }






int atpg_pattern_count(void* handle, int source) {
    Engine* e = static_cast<Engine*>(handle);
    int count = 0;
    for (int s : e->pattern_source) count += s == source;
    return count;
}

// Every pin fault with its class and status, and the names behind them
int atpg_write_faults(void* handle, const char* path) {
    Engine* e = static_cast<Engine*>(handle);
    FILE* out = fopen(path, "w");
    if (!out) return 1;
    for (size_t p = 0; p < e->pins.size(); ++p) {
        const PinFault& pin = e->pins[p];
        for (int value = 0; value < 2; ++value) {
            int index = e->pin_fault[2 * p + value];
            const Fault& fault = e->faults[index];
            int where = e->region[pin.site];
            const std::string& seen = where >= 0 ? e->instance_names[where]
                                      : where == -1 ? std::string("-") : e->net_names[-2 - where];
            fprintf(out, "%s %s %s %d %d %d %d %d %d %s\n", e->instance_names[pin.instance].c_str(),
                    e->instance_cells[pin.instance].c_str(), pin.pin.c_str(), pin.output, value, index, fault.status,
                    fault.pattern, (int)e->ideal_testable[index], seen.c_str());
        }
    }
    return fclose(out) != 0;
}

// One kept pattern with the good and faulty values at every observation
// point of its mode, for an outside simulation to compare
int atpg_explain(void* handle, int index, int pattern, const char* path) {
    Engine* e = static_cast<Engine*>(handle);
    if (pattern < 0 || pattern >= (int)e->patterns.size()) return 1;
    int mode = e->pattern_mode[pattern];
    const auto& bits = e->patterns[pattern];
    for (size_t c = 0; c < e->controls.size(); ++c) e->block[c] = ((bits[c / 64] >> (c % 64)) & 1) ? ALL : 0;
    e->simulate_good(mode);
    std::vector<Pair> reference = e->good;

    // Whole faulty circuit, not just the event cone
    const Fault& fault = e->faults[index];
    int held = e->clock[fault.site] ? 0 : fault.value;
    std::vector<Pair> values = reference;
    values[fault.site] = held ? Pair{ALL, 0} : Pair{0, ALL};
    for (int i : e->order) {
        int net = e->nodes[i].output;
        if (net == fault.site) continue;
        values[net] = e->evaluate(e->nodes[i], values);
    }

    FILE* out = fopen(path, "w");
    if (!out) return 1;
    fprintf(out, "mode %d\n", mode);
    for (size_t c = 0; c < e->controls.size(); ++c)
        fprintf(out, "control %s %d\n", e->net_names[e->controls[c]].c_str(), (int)(e->block[c] & 1));
    auto letter = [](const Pair& p) { return (p.one & 1) ? '1' : (p.zero & 1) ? '0' : 'x'; };
    for (size_t net = 0; net < e->net_names.size(); ++net) {
        if (!(e->observe[net] & (1 << mode))) continue;
        fprintf(out, "observe %s %c %c\n", e->net_names[net].c_str(), letter(reference[net]), letter(values[net]));
    }
    return fclose(out) != 0;
}

}  // extern "C"
