"""Assigns the patch's gates to free spare cells.

Input: the patch's gates and their nets, the free spares with their places, and the places of
the pins that the patch reads and drives. Simulated annealing from a greedy start lowers the
latest arrival at the driven pins, with each net's delay taken as a gate delay plus a term
linear and a term quadratic in its half-perimeter (fitted to the placed top's timing of x1
spare cells: 70 ps at 50 um, 130 ps at 100 um, 370 ps at 200 um), and a little of the sum of
the net delays, so that the placement also stays short where it does not bind.
"""

import argparse
import math
import random
import sys

# Each gate may take a spare of another kind with inputs joined or left on the tie (low):
# spare pin -> gate pin, or "tie".
REALIZATIONS = {
    "inv": {"inv": {"A": "A"}, "nand2": {"A": "A", "B": "A"}, "nor2": {"A": "A", "B": "A"},
            "aoi21": {"A1": "A", "A2": "A", "B": "A"}, "oai21": {"A1": "A", "A2": "A", "B": "A"}},
    "nand2": {"nand2": {"A": "A", "B": "B"}, "aoi21": {"A1": "A", "A2": "B", "B": "tie"},
              "oai21": {"A1": "A", "A2": "tie", "B": "B"}},
    "nor2": {"nor2": {"A": "A", "B": "B"}, "aoi21": {"A1": "A", "A2": "A", "B": "B"}},
    "aoi21": {"aoi21": {"A1": "A1", "A2": "A2", "B": "B"}},
    "oai21": {"oai21": {"A1": "A1", "A2": "A2", "B": "B"}},
}
# delay model of a net (ps, lengths in um), a substitute's extra delay for its joined inputs,
# and the weight of the sum of the net delays
GATE_PS = 40.0
LINEAR_PS = 0.21
QUADRATIC_PS = 0.0079
SUBSTITUTE_PS = 3.0
SUM_WEIGHT = 0.02


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares", required=True, help="free spares: name, kind, x, y (um)")
    parser.add_argument("--pins", required=True, help="places of the patch's sources and driven pins: name, x, y (um)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--moves", type=int, default=100000)
    arguments = parser.parse_args()

    gates = []
    drives = []
    for row in read_table(arguments.patch):
        if row[0] == "gate":
            gates.append((row[1], row[2], dict(field.split("=", 1) for field in row[3:])))
        elif row[0] == "drive":
            drives.append((row[1], row[2]))
    spares = [(name, kind, float(x), float(y)) for name, kind, x, y in read_table(arguments.spares)]
    pins = {name: (float(x), float(y)) for name, x, y in read_table(arguments.pins)}

    # nets of the patch: a driver and its loads, each a fixed place or a gate
    gate_index = {name: index for index, (name, kind, inputs) in enumerate(gates)}
    nets = {}

    def terminal(source):
        kind, name = source.split(":", 1)
        if kind == "gate":
            return ("gate", gate_index[name])
        if source not in pins:
            sys.exit(f"no place for {source}")
        return ("fixed", pins[source])

    for index, (name, kind, inputs) in enumerate(gates):
        nets.setdefault(f"gate:{name}", [terminal(f"gate:{name}")])
        for source in inputs.values():
            nets.setdefault(source, [terminal(source)]).append(("gate", index))
    for pin, source in drives:
        nets.setdefault(source, [terminal(source)]).append(terminal(f"drive:{pin}"))
    net_list = list(nets.values())
    nets_of_gate = [[] for _ in gates]
    for number, terminals in enumerate(net_list):
        for side, value in terminals:
            if side == "gate" and number not in nets_of_gate[value]:
                nets_of_gate[value].append(number)

    compatible = [[slot for slot, spare in enumerate(spares) if spare[1] in REALIZATIONS[kind]]
                  for name, kind, inputs in gates]
    for index, slots in enumerate(compatible):
        if not slots:
            sys.exit(f"no free spare can take gate {gates[index][0]} ({gates[index][1]})")

    def net_delay(number, place):
        xs = []
        ys = []
        for side, value in net_list[number]:
            x, y = spares[place[value]][2:4] if side == "gate" else value
            xs.append(x)
            ys.append(y)
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return GATE_PS + LINEAR_PS * length + QUADRATIC_PS * length * length

    # nets in the order of their drivers, gates in the mapped order, which is topological
    driver_gate = [value if side == "gate" else None for side, value in (terms[0] for terms in net_list)]
    order = sorted(range(len(net_list)), key=lambda number: -1 if driver_gate[number] is None else driver_gate[number])
    ends = [number for number, terms in enumerate(net_list) if any(side == "fixed" for side, value in terms[1:])]

    def cost(place):
        arrival = [0.0] * len(gates)
        latest = 0.0
        total = 0.0
        for number in order:
            driver = driver_gate[number]
            start = 0.0 if driver is None else arrival[driver]
            delay = net_delay(number, place)
            total += delay
            for side, value in net_list[number][1:]:
                if side == "gate":
                    arrival[value] = max(arrival[value], start + delay)
                else:
                    latest = max(latest, start + delay)
        penalty = sum(SUBSTITUTE_PS for index in range(len(gates)) if spares[place[index]][1] != gates[index][1])
        return latest + SUM_WEIGHT * total + penalty, latest

    # greedy start: each gate, in order, on the free compatible spare nearest to its fixed pins
    place = [None] * len(gates)
    taken = {}
    for index, (name, kind, inputs) in enumerate(gates):
        points = []
        for number in nets_of_gate[index]:
            for side, value in net_list[number]:
                if side == "fixed":
                    points.append(value)
        if not points:
            points = [(sum(pin[0] for pin in pins.values()) / len(pins),
                       sum(pin[1] for pin in pins.values()) / len(pins))]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        free = [slot for slot in compatible[index] if slot not in taken]
        if not free:
            sys.exit(f"no free spare left for gate {name} ({kind})")
        slot = min(free, key=lambda slot: abs(spares[slot][2] - cx) + abs(spares[slot][3] - cy))
        place[index] = slot
        taken[slot] = index

    total, latest = cost(place)
    start_latest = latest

    # annealing: a gate moves to a compatible spare, and swaps with its gate if that one is taken
    randomizer = random.Random(arguments.seed)
    temperature = 50.0
    cooling = math.exp(math.log(1e-3) / arguments.moves)
    for move in range(arguments.moves):
        index = randomizer.randrange(len(gates))
        slot = randomizer.choice(compatible[index])
        old_slot = place[index]
        temperature *= cooling
        if slot == old_slot:
            continue
        other = taken.get(slot)
        if other is not None and spares[old_slot][1] not in REALIZATIONS[gates[other][1]]:
            continue
        place[index] = slot
        if other is not None:
            place[other] = old_slot
        new_total, new_latest = cost(place)
        change = new_total - total
        if change <= 0 or randomizer.random() < math.exp(-change / temperature):
            total, latest = new_total, new_latest
            del taken[old_slot]
            taken[slot] = index
            if other is not None:
                taken[old_slot] = other
        else:
            place[index] = old_slot
            if other is not None:
                place[other] = slot

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/eco/place_patch.py: latest modelled arrival {start_latest:.0f} ps greedy, "
                  f"{latest:.0f} ps annealed\n")
        for index, (name, kind, inputs) in enumerate(gates):
            spare = spares[place[index]]
            mapping = REALIZATIONS[kind][spare[1]]
            pins_text = " ".join(f"{spare_pin} {gate_pin}" for spare_pin, gate_pin in mapping.items())
            out.write(f"{name}\t{spare[0]}\t{pins_text}\n")
    print(f"place patch: {len(gates)} gates on {len(set(place))} spares, latest modelled arrival "
          f"{start_latest:.0f} ps greedy, {latest:.0f} ps annealed")


if __name__ == "__main__":
    main()
