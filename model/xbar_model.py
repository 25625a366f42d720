#!/usr/bin/env python3
"""Cycle model of the cluster's request and response paths, used to size the receive buffers and credits."""

import argparse
import random
from collections import deque

CLOCK_GHZ = 1.1
ROW_BYTES = 32
TILES = 8
PORTS = 4


class Config:
    def __init__(self, **overrides):
        # top
        self.rx_depth = 8
        self.allocator = "greedy_rr"       # head, greedy (oldest first), greedy_rr (tile round robin)
        self.alloc_stage = 2               # 1: match at the band ends in the receive-register cycle, 2: at the centre a cycle later
        self.repeater = 0                  # extra register stage on the response buses
        self.tile_credits = 6
        self.credit_bypass = 1             # registered tile credit pulse usable in the same cycle
        self.queue_slots = 4
        self.mesh_req_credits = 6
        self.request_rotate = "cycle"      # port pointer of the request arbiter: cycle (advances every cycle), none
        self.alloc_order = "rotate"        # port order of the allocator: rotate, fixed
        self.split = "none"                # none (one match of all ports), halves (west and east sides apart)
        self.split_hold = 1                # cycles before the sides swap their halves of the tiles
        self.pick_delay = 0                # cycles from the match to the buffer read

        # mesh
        self.mesh_fixed = 6
        self.mesh_spread = 5
        self.mesh_shape = "even"           # even (fixed + 0 to spread), ends (fixed or fixed + spread, half each)
        self.router_credit_delay = 2       # credit pulse on the pin to the next flit sent
        self.router_req_credit_delay = 3   # request flit on the pin to its credit usable at the top
        self.random_port = False

        # tile
        self.tracker = 32
        self.banks = 4
        self.bank_entries = 8
        self.bank_release = "drain"        # coalescer entry freed: drain (last waiter issued), arrival (response taken)
        self.tile_req_credits = 4
        self.front = 3                     # index accepted to request register
        self.front_extra = 3               # stages of the tile beyond those the model draws (hold 20 + L with the centre match)
        self.rmw = 6                       # waiter issue to its tracker entry marked done
        self.dup = 2                       # consecutive indices per row

        self.cycles = 20000
        self.warmup = 3000
        self.seed = 1
        for key, value in overrides.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


class Tile:
    def __init__(self, number, cfg, rng):
        self.number = number
        self.cfg = cfg
        self.rng = rng
        self.next_row = 0
        self.row_uses = 0
        self.row_id = None
        self.seq = 0
        self.tracker = deque()               # [seq, done]
        self.done_at = {}
        self.pending = {}                    # row -> coalescer entry
        self.entries = {}                    # entry -> dict(row, waiters, bank)
        self.bank_used = [0] * cfg.banks
        self.free_entries = list(range(cfg.banks * cfg.bank_entries))
        self.req_credits = cfg.tile_req_credits
        self.requests = deque()              # waiting for the request register
        self.buffer = []                     # responses in the response buffer
        self.last_slot = None
        self.retired = 0
        self.measured = 0
        self.stall_tracker = 0
        self.stall_bank = 0
        self.fanout_idle = 0

    def new_row(self):
        self.row_id = (self.number << 40) | self.next_row
        self.next_row += 1
        self.row_uses = 0

    def accept(self, now, sim):
        cfg = self.cfg
        if self.row_id is None or self.row_uses == cfg.dup:
            self.new_row()
        if len(self.tracker) >= cfg.tracker:
            self.stall_tracker += 1
            return
        row = self.row_id
        slot = self.rng.randrange(32)
        entry = self.pending.get(row)
        if entry is None:
            bank = self.rng.randrange(cfg.banks) if self.row_uses == 0 else self.bank_of_row
            if self.bank_used[bank] >= cfg.bank_entries:
                self.stall_bank += 1
                return
            self.bank_of_row = bank
            self.bank_used[bank] += 1
            entry = self.free_entries.pop()
            self.entries[entry] = {"row": row, "waiters": [], "bank": bank, "entry": entry}
            self.pending[row] = entry
            self.requests.append((now + cfg.front + cfg.front_extra, entry))
        record = [self.seq, False, slot]
        self.seq += 1
        self.tracker.append(record)
        self.entries[entry]["waiters"].append(record)
        self.row_uses += 1

    def send_request(self, now, sim):
        if self.requests and self.requests[0][0] <= now and self.req_credits > 0:
            _, entry = self.requests.popleft()
            self.req_credits -= 1
            sim.tile_request(now, self.number, entry)

    def response(self, entry):
        held = self.entries[entry]
        del self.pending[held["row"]]
        self.buffer.append(held)
        if self.cfg.bank_release == "arrival":
            self.release_entry(entry)

    def release_entry(self, entry):
        self.bank_used[self.entries[entry]["bank"]] -= 1
        del self.entries[entry]
        self.free_entries.append(entry)

    def fanout(self, now, sim):
        best = None
        for held in self.buffer:
            for record in held["waiters"]:
                if record[2] == self.last_slot:
                    continue
                if best is None or record[0] < best[1][0]:
                    best = (held, record)
        if best is None:
            self.last_slot = None
            self.fanout_idle += 1
            return
        held, record = best
        self.last_slot = record[2]
        held["waiters"].remove(record)
        sim.at(now + self.cfg.rmw, self.mark_done, record)
        if not held["waiters"]:
            self.buffer.remove(held)
            if self.cfg.bank_release == "drain":
                self.release_entry(held["entry"])
            sim.at(now + 1 + 1, sim.tile_credit_back, self.number)

    def mark_done(self, now, record):
        record[1] = True

    def retire(self, now):
        if self.tracker and self.tracker[0][1]:
            self.tracker.popleft()
            self.retired += 1
            if now >= self.cfg.warmup:
                self.measured += 1


class Port:
    def __init__(self, cfg):
        self.cfg = cfg
        self.router_queue = []               # (ready cycle, order, flit)
        self.router_credits = cfg.rx_depth
        self.rx = None                       # flit in the receive register
        self.entries = []                    # [flit, age, allocated]
        self.req_credits = cfg.mesh_req_credits
        self.sent = 0
        self.idle_with_data = 0


class Sim:
    def __init__(self, cfg):
        self.cfg = cfg
        self.rng = random.Random(cfg.seed)
        self.tiles = [Tile(t, cfg, random.Random(cfg.seed * 100 + t)) for t in range(TILES)]
        self.ports = [Port(cfg) for _ in range(PORTS)]
        self.events = {}
        self.queues = [deque() for _ in range(TILES)]
        self.tile_credit = [cfg.tile_credits] * TILES
        self.credit_pulse = [0] * TILES
        self.port_rotate = 0
        self.tile_pointer = [0] * PORTS
        self.request_pointer = 0
        self.request_port = 0
        self.order = 0
        self.age = 0
        self.side_picks = [set(), set()]     # tiles each side took in the previous cycle
        self.latency = []
        self.max_occupancy = 0

    def at(self, cycle, function, *args):
        self.events.setdefault(cycle, []).append((function, args))

    # request side
    def tile_request(self, now, tile, entry):
        self.at(now + 1, self.queue_write, tile, entry)

    def queue_write(self, now, tile, entry):
        assert len(self.queues[tile]) < self.cfg.queue_slots
        self.queues[tile].append(entry)

    def arbitrate_requests(self, now):
        cfg = self.cfg
        tiles = [(self.request_pointer + i) % TILES for i in range(TILES)]
        tiles = [t for t in tiles if self.queues[t]]
        ports = [(self.request_port + i) % PORTS for i in range(PORTS)]
        ports = [p for p in ports if self.ports[p].req_credits > 0]
        last = None
        for port, tile in zip(ports, tiles):
            entry = self.queues[tile].popleft()
            self.ports[port].req_credits -= 1
            self.at(now + 2, self.tile_req_credit, tile)
            self.at(now + 1 + cfg.router_req_credit_delay, self.req_credit_back, port)
            if cfg.mesh_shape == "ends":
                latency = cfg.mesh_fixed + cfg.mesh_spread * self.rng.randrange(2)
            else:
                latency = cfg.mesh_fixed + self.rng.randrange(cfg.mesh_spread + 1)
            rsp_port = self.rng.randrange(PORTS) if cfg.random_port else port
            self.at(now + 1 + latency, self.mesh_arrival, rsp_port, tile, entry, now + 1 + latency)
            last = tile
        if last is not None:
            self.request_pointer = (last + 1) % TILES
        if cfg.request_rotate == "cycle":
            self.request_port = (self.request_port + 1) % PORTS

    def tile_req_credit(self, now, tile):
        self.tiles[tile].req_credits += 1

    def req_credit_back(self, now, port):
        self.ports[port].req_credits += 1

    # mesh
    def mesh_arrival(self, now, port, tile, entry, ready):
        self.order += 1
        self.ports[port].router_queue.append((ready, self.order, (tile, entry, ready)))

    def router_send(self, now):
        for port in self.ports:
            if port.router_credits > 0 and port.router_queue:
                port.router_queue.sort()
                _, _, flit = port.router_queue.pop(0)
                port.router_credits -= 1
                self.at(now + 1, self.rx_load, port, flit)

    def router_credit(self, now, port):
        port.router_credits += 1

    # response side
    def rx_load(self, now, port, flit):
        port.rx = flit

    def candidates(self, port):
        held = [e for e in port.entries if not e[2]]
        if self.cfg.alloc_stage == 1 and port.rx is not None:
            held.append(port.rx_entry)
        return held

    def pick(self, p, held, avail, taken):
        cfg = self.cfg
        if cfg.allocator == "head":
            held = held[:1]
        if cfg.allocator == "greedy_rr":
            tiles_held = {e[0][0] for e in held if avail[e[0][0]] and not taken[e[0][0]]}
            for i in range(TILES):
                t = (self.tile_pointer[p] + i) % TILES
                if t in tiles_held:
                    self.tile_pointer[p] = (t + 1) % TILES
                    return min((e for e in held if e[0][0] == t), key=lambda e: e[1])
            return None
        for e in sorted(held, key=lambda e: e[1]):
            if avail[e[0][0]] and not taken[e[0][0]]:
                return e
        return None

    def allocate(self, now):
        if self.cfg.split != "none":
            self.allocate_split(now)
            return
        cfg = self.cfg
        avail = [self.tile_credit[t] > 0 or (cfg.credit_bypass and self.credit_pulse[t] > 0) for t in range(TILES)]
        order = [(self.port_rotate + i) % PORTS for i in range(PORTS)]
        if cfg.alloc_order == "rotate":
            self.port_rotate = (self.port_rotate + 1) % PORTS
        else:
            order = list(range(PORTS))
        taken = [False] * TILES
        chosen = {}
        for p in order:
            choice = self.pick(p, self.candidates(self.ports[p]), avail, taken)
            if choice is not None:
                taken[choice[0][0]] = True
                chosen[p] = choice

        self.issue(now, chosen)

    def owned(self, side, now):
        # west side (ports 0, 1) serves tiles 0-3 in phase 0 and tiles 4-7 in phase 1
        phase = (now // self.cfg.split_hold) % 2
        first = 4 * (phase ^ side)
        return set(range(first, first + 4))

    def allocate_split(self, now):
        # Each side matches its two ports to the four tiles it owns this cycle. Its credit counts miss the
        # other side's picks of the previous cycle, so a tile the other side owned then must keep one
        # credit in reserve.
        cfg = self.cfg
        chosen = {}
        picks = [set(), set()]
        for side in (0, 1):
            owned = self.owned(side, now)
            other_owned = self.owned(1 - side, now - 1)
            avail = [False] * TILES
            for t in owned:
                view = self.tile_credit[t] + (t in self.side_picks[1 - side]) - (t in other_owned)
                if cfg.credit_bypass:
                    view += self.credit_pulse[t]
                avail[t] = view > 0
            ports = [2 * side, 2 * side + 1]
            if cfg.alloc_order == "rotate" and now % 2:
                ports.reverse()
            taken = [False] * TILES
            for p in ports:
                choice = self.pick(p, self.candidates(self.ports[p]), avail, taken)
                if choice is not None:
                    taken[choice[0][0]] = True
                    chosen[p] = choice
                    picks[side].add(choice[0][0])
        self.side_picks = picks
        self.issue(now, chosen)

    def issue(self, now, chosen):
        for p, choice in chosen.items():
            port = self.ports[p]
            self.take_credit(choice[0][0])
            choice[2] = True
            port.sent += 1
            self.at(now + 1 + self.cfg.pick_delay, self.buffer_read, port, choice)
        for p in range(PORTS):
            port = self.ports[p]
            if p not in chosen and (self.candidates(port) or port.rx is not None):
                port.idle_with_data += 1

    def take_credit(self, tile):
        self.tile_credit[tile] -= 1

    def buffer_read(self, now, port, entry):
        port.entries.remove(entry)
        cfg = self.cfg
        self.at(now + 1 + cfg.router_credit_delay, self.router_credit, port)
        tile, tag, arrival = entry[0]
        self.latency.append(now + 1 + cfg.repeater - arrival)
        self.at(now + 1 + cfg.repeater, self.tap_load, tile, tag)

    def tap_load(self, now, tile, tag):
        # tile response register next cycle, response buffer the cycle after
        self.at(now + 2, self.tile_response, tile, tag)

    def tile_response(self, now, tile, tag):
        self.tiles[tile].response(tag)

    def tile_credit_back(self, now, tile):
        # pulse in the top's input register this cycle
        self.credit_pulse[tile] += 1

    def step(self, now):
        cfg = self.cfg
        for function, args in self.events.pop(now, []):
            function(now, *args)

        # receive register to candidate
        for port in self.ports:
            if port.rx is not None:
                self.age += 1
                port.rx_entry = [port.rx, self.age, False]

        self.allocate(now)

        # receive register written into the buffer at the end of the cycle
        for port in self.ports:
            if port.rx is not None:
                port.entries.append(port.rx_entry)
                port.rx = None
                self.max_occupancy = max(self.max_occupancy, len(port.entries))
                assert len(port.entries) <= cfg.rx_depth, "receive buffer overflow"

        # credit pulses become count at the end of the cycle
        for t in range(TILES):
            self.tile_credit[t] += self.credit_pulse[t]
            self.credit_pulse[t] = 0
            assert 0 <= self.tile_credit[t] <= cfg.tile_credits

        self.arbitrate_requests(now)
        self.router_send(now)
        for tile in self.tiles:
            tile.send_request(now, self)
            tile.fanout(now, self)
            tile.retire(now)
            tile.accept(now, self)

    def run(self):
        for now in range(self.cfg.cycles):
            self.step(now)
        window = self.cfg.cycles - self.cfg.warmup
        indices = sum(t.measured for t in self.tiles)
        gbps = indices / window * ROW_BYTES * CLOCK_GHZ
        sent = sum(p.sent for p in self.ports)
        return {
            "gbps": gbps,
            "responses_per_cycle": sent / self.cfg.cycles,
            "max_rx": self.max_occupancy,
            "mean_rsp_latency": sum(self.latency) / max(1, len(self.latency)),
            "stall_tracker": sum(t.stall_tracker for t in self.tiles) / TILES / self.cfg.cycles,
            "stall_bank": sum(t.stall_bank for t in self.tiles) / TILES / self.cfg.cycles,
            "fanout_idle": sum(t.fanout_idle for t in self.tiles) / TILES / self.cfg.cycles,
            "port_blocked": sum(p.idle_with_data for p in self.ports) / PORTS / self.cfg.cycles,
        }


LOADS = {
    "workload": {"dup": 8, "random_port": False},
    "half_duplicate": {"dup": 2, "random_port": False},
    "random_port": {"dup": 2, "random_port": True},
}

# tile with resources that never limit, to measure the top alone
IDEAL_TILE = {"tile_credits": 32, "tracker": 256, "bank_entries": 64}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweep", action="store_true", help="also sweep the receive depth, allocator and tile sizes")
    parser.add_argument("--latency", action="store_true", help="also sweep the mesh round trip with the tile as built")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    def figure(load, **settings):
        results = []
        for seed in range(1, args.seeds + 1):
            cfg = Config(cycles=args.cycles, seed=seed, **LOADS[load], **settings)
            results.append(Sim(cfg).run())
        return {key: sum(r[key] for r in results) / len(results) for key in results[0]}

    def row(label, **settings):
        figures = [figure(load, **settings)["gbps"] for load in LOADS]
        print(f"{label:50s} " + " ".join(f"{value:8.1f}" for value in figures), flush=True)

    # As built, a tracker entry is done when the RMW unit takes its op and a coalescer entry is freed when
    # its response is taken; before, they waited for the write and the last waiter
    built = {"front": 2, "front_extra": 0, "rmw": 2, "bank_release": "arrival"}
    before = {"front": 2, "front_extra": 0, "rmw": 8}
    print(f"{'configuration (GB/s)':50s} " + " ".join(f"{load[:8]:>8s}" for load in LOADS))
    row("chosen top, planned tile (6 credits, hold 20 + L)")
    row("chosen top, tile before (hold 18 + L)", **before)
    row("chosen top, tile as built (hold 12 + L)", **built)
    row("chosen top, ideal tile", **IDEAL_TILE)

    for load in LOADS:
        r = figure(load, **built)
        print(f"FIGURE {load}_gbps {r['gbps']:.1f}")

    if args.latency:
        # mesh round trip of 6 + 0 to spread cycles, then a fixed round trip
        for spread in range(5, 17):
            row(f"as built, mesh 6 + 0 to {spread}", mesh_spread=spread, **built)
        for latency in (11, 12, 14, 16, 18, 19, 20, 24, 30, 43):
            row(f"as built, mesh fixed at {latency}", mesh_fixed=latency, mesh_spread=0, **built)
        # the same slowest response with a wider spread
        for fixed, slowest in ((1, 11), (4, 11), (1, 19)):
            row(f"as built, mesh {fixed} + 0 to {slowest - fixed}", mesh_fixed=fixed, mesh_spread=slowest - fixed,
                **built)
        for fixed, slowest in ((6, 11), (1, 19)):
            row(f"as built, mesh {fixed} or {slowest}, half each", mesh_fixed=fixed, mesh_spread=slowest - fixed,
                mesh_shape="ends", **built)

    if not args.sweep:
        return

    # allocator schemes, with the tile's stage timing of that study
    study = {"front": 1, "front_extra": 0, "rmw": 8}
    row("study tile, match at the centre (chosen)", **study)
    row("study tile, match at the band ends in cycle 1", alloc_stage=1, **study)
    row("study tile, centre, picks read a cycle later", alloc_stage=1, pick_delay=1, **study)
    row("study tile, split halves swapped every cycle", alloc_stage=1, split="halves", **study)
    row("study tile, split halves swapped every 2 cycles", alloc_stage=1, split="halves", split_hold=2, **study)
    row("ideal tile, split halves swapped every cycle", alloc_stage=1, split="halves", **IDEAL_TILE)

    # the top alone
    for allocator in ("head", "greedy_rr", "greedy"):
        for depth in (5, 6, 7, 8, 9):
            row(f"ideal tile, {allocator}, depth {depth}", allocator=allocator, rx_depth=depth, **IDEAL_TILE)
    for depth in (8, 9):
        row(f"ideal tile, match in cycle 1, depth {depth}", alloc_stage=1, rx_depth=depth, **IDEAL_TILE)
    row("ideal tile, bus repeater stage", repeater=1, **IDEAL_TILE)
    row("ideal tile, fixed allocation order", alloc_order="fixed", **IDEAL_TILE)
    row("ideal tile, fixed request port pointer", request_rotate="none", **IDEAL_TILE)

    # the tile's sizes
    for credits in (4, 5, 6):
        for extra in (1, 3, 5):
            row(f"tile with {credits} credits, hold {17 + extra} + L", tile_credits=credits, front_extra=extra)
    row("tile with 6 credits, tracker 40", tracker=40)


if __name__ == "__main__":
    main()
