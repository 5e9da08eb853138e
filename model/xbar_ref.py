#!/usr/bin/env python3
# Lagan-XBAR reference model

import argparse
from dataclasses import dataclass, field

NUM_PORTS = 16
MAX_BEATS = 69
COUNTER_MASK = 0xFFFF
ALLOC_ITERS = 2

WIDTH_X1 = 0
WIDTH_X2 = 1
WIDTH_X4 = 2
WIDTH_NAMES = {WIDTH_X1: "x1", WIDTH_X2: "x2", WIDTH_X4: "x4"}

# Cycles per beat at each width
PACE = {WIDTH_X1: 4, WIDTH_X2: 2, WIDTH_X4: 1}

# rx handshake of the head to tx_valid with the head, x4 to x4, two iterations
HEAD_LATENCY_X4 = 11

# Cycles after the disabling APB write ends (apb_pready) before a new head
# surely sees the port inactive
DISABLE_SETTLE = 4

COUNTERS = ("RX_PACKETS", "TX_PACKETS", "RX_DROPS", "TX_DROPS", "ERRORS")

DELIVERED = "delivered"
INACTIVE_DESTINATION = "inactive destination at head"
DISABLE_DISCARD = "delivered or discarded on disable"
NOT_ACCEPTED = "not accepted, input inactive"


@dataclass(frozen=True)
class Packet:
    source: int
    index: int
    arrival: int
    dest: int
    prio: int
    data: tuple

    @property
    def beats(self):
        return len(self.data)

    @property
    def key(self):
        return (self.source, self.index)


@dataclass
class Port:
    enable: bool = True
    width: int = WIDTH_X4


@dataclass
class Scenario:
    name: str
    traffic: dict
    ports: list = field(default_factory=lambda: [Port() for _ in range(NUM_PORTS)])
    disables: list = field(default_factory=list)
    tx_ready: dict = field(default_factory=dict)


@dataclass
class Result:
    outcome: dict
    delivered: dict
    orders: dict
    errors: dict
    counters: dict


def make_packet(source, index, arrival, dest, prio, beats):
    """Build a packet whose words name their source, index and beat."""
    data = tuple((source << 24) | (index << 12) | beat for beat in range(beats))
    return Packet(source, index, arrival, dest, prio, data)


def disable_cycle(scenario, port):
    cycles = [cycle for cycle, target in scenario.disables if target == port]
    return min(cycles) if cycles else None


def run(scenario):
    """Outcome of every packet, deliveries per output and the counters."""
    outcome = {}
    delivered = {port: [] for port in range(NUM_PORTS)}
    orders = {}
    errors = {}
    low = {port: dict.fromkeys(COUNTERS, 0) for port in range(NUM_PORTS)}
    high = {port: dict.fromkeys(COUNTERS, 0) for port in range(NUM_PORTS)}

    for source in range(NUM_PORTS):
        packets = sorted(scenario.traffic.get(source, []), key=lambda p: (p.arrival, p.index))
        if packets and disable_cycle(scenario, source) is not None:
            raise ValueError(f"input {source} sends traffic and is disabled; its acceptance is timing")
        for packet in packets:
            dest_off = disable_cycle(scenario, packet.dest)

            # Decide whether the head is accepted
            if not scenario.ports[source].enable:
                outcome[packet.key] = NOT_ACCEPTED
                continue
            low[source]["RX_PACKETS"] += 1
            high[source]["RX_PACKETS"] += 1

            # Cut an over-length packet
            if packet.beats > MAX_BEATS:
                errors[packet.key] = packet.beats - MAX_BEATS
                low[source]["ERRORS"] += 1
                high[source]["ERRORS"] += 1

            # Drop at the head, deliver, or leave it to the disable timing
            if not scenario.ports[packet.dest].enable or (
                    dest_off is not None and packet.arrival >= dest_off + DISABLE_SETTLE):
                outcome[packet.key] = INACTIVE_DESTINATION
                low[source]["RX_DROPS"] += 1
                high[source]["RX_DROPS"] += 1
                continue
            if dest_off is not None:
                outcome[packet.key] = DISABLE_DISCARD
                high[source]["RX_DROPS"] += 1
                high[packet.dest]["TX_DROPS"] += 1
                high[packet.dest]["TX_PACKETS"] += 1
            else:
                outcome[packet.key] = DELIVERED
                low[packet.dest]["TX_PACKETS"] += 1
                high[packet.dest]["TX_PACKETS"] += 1
            delivered[packet.dest].append(packet)
            orders.setdefault((source, packet.dest, packet.prio), []).append(packet.key)

    counters = {}
    for port in range(NUM_PORTS):
        counters[port] = {name: (low[port][name] & COUNTER_MASK, high[port][name] & COUNTER_MASK)
                          for name in COUNTERS}
    return Result(outcome, delivered, orders, errors, counters)


def expected_words(packet):
    return packet.data[:MAX_BEATS]


def compare(scenario, result, observed_tx, observed_counters):
    """List every way an observed run differs from the model.

    observed_tx maps an output to the packets seen on tx, in order, each a tuple
    of data words. observed_counters maps a port to its counter values."""
    mismatches = []
    packets = {p.key: p for source in scenario.traffic for p in scenario.traffic[source]}
    by_words = {expected_words(p): p for p in packets.values()}
    seen = {}

    # Match each tx packet to a packet the model allows on that output
    for output in range(NUM_PORTS):
        for position, words in enumerate(observed_tx.get(output, [])):
            packet = by_words.get(tuple(words))
            if packet is None:
                mismatches.append(f"output {output} packet {position}: data matches no sent packet")
                continue
            if packet.dest != output or result.outcome[packet.key] not in (DELIVERED, DISABLE_DISCARD):
                mismatches.append(f"output {output}: packet {packet.key} must not leave here "
                                  f"({result.outcome[packet.key]})")
                continue
            if packet.key in seen:
                mismatches.append(f"output {output}: packet {packet.key} left twice")
                continue
            seen[packet.key] = (output, position)

    # Check that every certain delivery arrived
    for key, state in result.outcome.items():
        if state == DELIVERED and key not in seen:
            mismatches.append(f"packet {key} to output {packets[key].dest} is missing")

    # Check order within each input, output and priority
    for flow, keys in result.orders.items():
        arrived = [key for key in keys if key in seen]
        positions = [seen[key][1] for key in arrived]
        if positions != sorted(positions):
            mismatches.append(f"flow input {flow[0]} output {flow[1]} priority {flow[2]} "
                              f"out of order: {arrived}")

    # Check the counters against their ranges
    for port, values in observed_counters.items():
        for name, value in values.items():
            low, high = result.counters[port][name]
            if not low <= value <= high:
                mismatches.append(f"port {port} {name} = {value}, expected {low}..{high}")

    # Balance the packets left to the disable timing
    for output in range(NUM_PORTS):
        open_keys = [k for k, s in result.outcome.items()
                     if s == DISABLE_DISCARD and packets[k].dest == output]
        if not open_keys or output not in observed_counters:
            continue
        lost = sum(1 for k in open_keys if k not in seen)
        sources = {packets[k].source for k in open_keys}
        rx_extra = sum(observed_counters.get(s, {}).get("RX_DROPS", result.counters[s]["RX_DROPS"][0])
                       - result.counters[s]["RX_DROPS"][0] for s in sources)
        tx_drops = observed_counters[output].get("TX_DROPS", 0)
        if rx_extra + tx_drops != lost:
            mismatches.append(f"output {output}: {lost} packets lost on disable, but RX_DROPS added "
                              f"{rx_extra} and TX_DROPS counted {tx_drops}")
    return mismatches


def head_latency(in_width, out_width, beats=1, iterations=ALLOC_ITERS):
    """Uncontended head latency in cycles, from the head's rx handshake edge."""
    latency = HEAD_LATENCY_X4 + iterations - 2
    if PACE[in_width] > PACE[out_width]:
        # Store and forward: the request waits for the last beat
        latency += (min(beats, MAX_BEATS) - 1) * PACE[in_width]
    return latency


def output_rate(width, ready=None, cycles=4096):
    """Beats per cycle an output moves when it always has data."""
    ready = ready or [1]
    pace = PACE[width]
    beats = 0
    wait = 0
    for cycle in range(cycles):
        if wait:
            wait -= 1
            continue
        if ready[cycle % len(ready)]:
            beats += 1
            wait = pace - 1
    return beats / cycles


def permutation_throughput(mapping, ports, tx_ready=None):
    """Sustained beats per cycle of a permutation of long packets.

    Chaining keeps every connection, so each pair runs at the slower of its
    input pace and its output rate."""
    tx_ready = tx_ready or {}
    total = 0.0
    for source, dest in mapping.items():
        if not (ports[source].enable and ports[dest].enable):
            continue
        total += min(1 / PACE[ports[source].width],
                     output_rate(ports[dest].width, tx_ready.get(dest)))
    return total


def builtin_scenarios():
    scenarios = []

    # Single packet between idle x4 ports
    scenarios.append(Scenario("uncontended", {0: [make_packet(0, 0, 0, 5, 1, 16)]}))

    # Three inputs meet on one output, two priorities each
    traffic = {}
    for source in (1, 2, 3):
        traffic[source] = [make_packet(source, index, index, 7, index % 2, 8) for index in range(4)]
    scenarios.append(Scenario("contention", traffic))

    # Inactive destination and an over-length packet
    ports = [Port() for _ in range(NUM_PORTS)]
    ports[9].enable = False
    traffic = {4: [make_packet(4, 0, 0, 9, 0, 4),
                   make_packet(4, 1, 10, 6, 2, 80),
                   make_packet(4, 2, 20, 6, 2, 3)]}
    scenarios.append(Scenario("drops", traffic, ports))

    # Output disabled while packets are queued for it
    traffic = {5: [make_packet(5, index, index * 70, 12, 0, 69) for index in range(4)],
               6: [make_packet(6, index, index * 70, 13, 0, 69) for index in range(4)]}
    scenarios.append(Scenario("disable", traffic, disables=[(100, 12)]))

    # Maximum-size permutation on all ports
    traffic = {source: [make_packet(source, index, 0, (source + 5) % NUM_PORTS, 0, MAX_BEATS)
                        for index in range(3)] for source in range(NUM_PORTS)}
    scenarios.append(Scenario("permutation", traffic))
    return scenarios


def report(scenario, result):
    print(f"scenario {scenario.name}")
    states = {}
    for key, state in result.outcome.items():
        states[state] = states.get(state, 0) + 1
    print("  " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())))
    for key in sorted(result.outcome):
        if result.outcome[key] != DELIVERED or key in result.errors:
            cut = f", cut by {result.errors[key]} beats" if key in result.errors else ""
            print(f"  packet {key}: {result.outcome[key]}{cut}")
    for output, packets in result.delivered.items():
        if packets:
            print(f"  output {output} receives {sorted(p.key for p in packets)}")

    # Print the order wherever several flows meet on one output
    for flow, keys in sorted(result.orders.items()):
        sharing = [other for other in result.orders if other[1] == flow[1]]
        if len(keys) > 1 and len(sharing) > 1:
            print(f"  order input {flow[0]} output {flow[1]} priority {flow[2]}: {keys}")
    for port, values in result.counters.items():
        shown = {name: (low if low == high else f"{low}..{high}")
                 for name, (low, high) in values.items() if high}
        if shown:
            print(f"  port {port} counters {shown}")


def main():
    parser = argparse.ArgumentParser(description="Lagan-XBAR reference model")
    parser.add_argument("--scenario", help="run only this built-in scenario")
    arguments = parser.parse_args()

    for scenario in builtin_scenarios():
        if arguments.scenario and scenario.name != arguments.scenario:
            continue
        report(scenario, run(scenario))

    # Print the uncontended head latency per width pair
    print("head latency in cycles for a 69-beat packet (rows rx width, columns tx width)")
    widths = (WIDTH_X1, WIDTH_X2, WIDTH_X4)
    print("       " + "".join(f"{WIDTH_NAMES[w]:>6}" for w in widths))
    for in_width in widths:
        row = "".join(f"{head_latency(in_width, out_width, MAX_BEATS):>6}" for out_width in widths)
        print(f"  {WIDTH_NAMES[in_width]:>4} {row}")

    # Print the sustained permutation throughput
    ports = [Port() for _ in range(NUM_PORTS)]
    mapping = {source: (source + 5) % NUM_PORTS for source in range(NUM_PORTS)}
    print(f"permutation at x4: {permutation_throughput(mapping, ports):.2f} beats per cycle")
    ports[3].width = WIDTH_X1
    stalled = {8: [1, 1, 1, 0]}
    print(f"permutation with port 3 at x1 and output 8 ready 3 cycles in 4: "
          f"{permutation_throughput(mapping, ports, stalled):.2f} beats per cycle")


if __name__ == "__main__":
    main()
