"""Functional patch of the ECO, computed from two synthesized netlists.

Both netlists are flattened and cut at every register, clock gate, memory and tile: the
outputs of those cells become inputs, and their inputs become outputs, so that each design is
one combinational block. The outputs whose functions differ are the changed next states. For
each changed input pin, the patch drives the pin with

    new = (old_pin & ~(old & ~new_fn)) | (new_fn & ~old)

where old_pin is the net on the pin in the routed database, so that every existing gate is
kept. ABC collapses that function, which drops every input it does not depend on, and maps
it onto the spare kinds alone.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ["FLOW_HOME"]
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
COMBINATIONAL = ["AO", "OA", "INVBUF", "SIMPLE"]
DATES = {"AO": "211120", "OA": "211120", "INVBUF": "220122", "SIMPLE": "211120"}
FLAVORS = ["LVT", "SLVT"]
SEQUENTIAL = "asap7sc7p5t_SEQ_{}_SS_nldm_220123.lib"
MACROS = ["fakeram7_256x32.lib", "fakeregfile_128x64.lib"]
# cells whose outputs hold state or come from a block: cut in both designs
CUT_TYPES = ["*DFF*", "SDF*", "ICG*", "DHL*", "DLL*", "fakeram*", "fakeregfile*", "lane_tile"]
# collapsed to BDDs, which drops every input that a function does not depend on, then mapped
ABC_SCRIPTS = [
    "strash;collapse;strash;dc2;dc2;map -a;topo",
    "strash;collapse;strash;dch -f;map -a;topo",
    "strash;collapse;strash;dc2;amap;topo",
    "strash;collapse;dsd;strash;dch -f;map -a;topo",
]
SPARE_KINDS = {
    "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
}


def run_yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"yosys failed on {script}, see {log}")


def unpacked_libraries(folder):
    os.makedirs(folder, exist_ok=True)
    combinational = []
    for group in COMBINATIONAL:
        for flavor in FLAVORS:
            name = f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{DATES[group]}.lib"
            target = os.path.join(folder, name)
            if not os.path.exists(target):
                with gzip.open(os.path.join(NLDM, name + ".gz"), "rb") as source, open(target, "wb") as out:
                    shutil.copyfileobj(source, out)
            combinational.append(target)
    sequential = [os.path.join(NLDM, SEQUENTIAL.format(flavor)) for flavor in FLAVORS]
    macros = [os.path.join(NLDM, name) for name in MACROS]
    return combinational, sequential, macros


def spare_library(combinational, target):
    """A Liberty file of the spare kinds alone, cut out of the kit's LVT library."""
    cells = []
    header = None
    for path in combinational:
        if "_LVT_" not in path:
            continue
        text = open(path).read()
        if header is None:
            header = text[: text.index("cell (")]
        for master in SPARE_KINDS.values():
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            depth = 0
            position = text.index("{", start)
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            cells.append(text[start : position + 1])
    if len(cells) != len(SPARE_KINDS):
        sys.exit(f"found {len(cells)} of the {len(SPARE_KINDS)} spare masters in the kit's Liberty")
    with open(target, "w") as out:
        out.write(header + "\n".join(cells) + "\n}\n")


def cut_script(libraries, netlist, tile_ports, name, output):
    combinational, sequential, macros = libraries
    lines = [f"read_liberty -lib {path}" for path in sequential + macros]
    lines += [f"read_liberty -lib -ignore_miss_func {path}" for path in combinational]
    lines += [
        f"read_verilog -lib {tile_ports}",
        f"read_verilog {netlist}",
        "hierarchy -top estimator",
        "setattr -mod -unset keep_hierarchy *",
        "flatten",
        "hierarchy -top estimator",
        "expose -evert " + " ".join(f"t:{cell}" for cell in CUT_TYPES),
        f"select -assert-none {' '.join(f't:{cell}' for cell in CUT_TYPES)}",
        f"rename estimator {name}",
        "opt_clean",
        f"write_verilog -noattr -noexpr {output}",
    ]
    return "\n".join(lines) + "\n"


def outputs_apart(compared):
    """Miter outputs whose two sides ABC did not merge, and the count of merged ones."""
    apart = []
    proven = 0
    for line in open(compared):
        match = re.match(r"\s*assign \\cmp_(\S+)\s+=\s+(.*);", line)
        if not match:
            continue
        sides = [side.strip() for side in match.group(2).split("===")]
        if match.group(2).strip() == "1'h1" or (len(sides) == 2 and sides[0] == sides[1]):
            proven += 1
        else:
            apart.append(match.group(1))
    if not proven:
        sys.exit(f"no compared output read from {compared}")
    return sorted(apart), proven


def port_names(netlist, direction):
    names = []
    for line in open(netlist):
        match = re.match(rf"\s*{direction}\s+(\[[^]]*\]\s+)?(\\\S+|\w+)\s*;", line)
        if match:
            names.append((match.group(2).lstrip("\\"), (match.group(1) or "").strip()))
    return sorted(names)


def escaped(name):
    return "\\" + name + " "


def patch_wrapper(inputs, changed):
    old_pins = [f"d_old_{index}" for index in range(len(changed))]
    pins = [f"d_new_{index}" for index in range(len(changed))]
    ports = [escaped(name) for name, width in inputs] + old_pins + pins
    lines = ["module patch(" + ", ".join(ports) + ");"]
    lines += [f"  input {width} {escaped(name)};" for name, width in inputs]
    lines += [f"  input {name};" for name in old_pins]
    lines += [f"  output {name};" for name in pins]
    for design in ("old", "new"):
        connections = [f".{escaped(name)}({escaped(name)})" for name, width in inputs]
        connections += [f".{escaped(name)}({design}_{index})" for index, name in enumerate(changed)]
        lines += [f"  wire {design}_{index};" for index in range(len(changed))]
        lines.append(f"  {design}_cut u_{design} (" + ", ".join(connections) + ");")
    for index in range(len(changed)):
        lines.append(f"  assign d_new_{index} = (d_old_{index} & ~(old_{index} & ~new_{index})) | (new_{index} & ~old_{index});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def mapped_gates(mapped, prefix):
    """Gates of one mapped patch, with its nets renamed apart from the other patches'."""
    text = open(mapped).read()
    kinds = {master: kind for kind, master in SPARE_KINDS.items()}
    aliases = {}
    for match in re.finditer(r"assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+)\s*;", text):
        aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    gates = []
    for match in re.finditer(r"(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master not in kinds:
            sys.exit(f"mapped patch uses {master}, which is no spare kind")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        gates.append((kinds[master], prefix + name.lstrip("\\"), pins))
    return gates, aliases


def write_patch(mapped, changed, target):
    """Gates of the mapped patches in order, each input a leaf pin, a pin's old net or a gate."""
    lines = []
    count = 0
    for index, (path, name) in enumerate(zip(mapped, changed)):
        gates, aliases = mapped_gates(path, f"p{index}")
        outputs = {pins["Y"]: gate for kind, gate, pins in gates}

        def source(net):
            while net in aliases:
                net = aliases[net]
            if net in outputs:
                return f"gate:{outputs[net]}"
            if net == "d_old_0":
                return "old:" + name
            if re.fullmatch(r"1'h[01]|1'b[01]|d_new_0", net):
                sys.exit(f"mapped patch of {name} holds {net} as a source")
            return "pin:" + net

        for kind, gate, pins in gates:
            inputs = [f"{pin}={source(net)}" for pin, net in sorted(pins.items()) if pin != "Y"]
            lines.append("\t".join(["gate", gate, kind] + inputs))
        lines.append("\t".join(["drive", name, source("d_new_0")]))
        count += len(gates)
    with open(target, "w") as out:
        out.write("# generated by flow/eco/cones.py\n")
        out.write("\n".join(lines) + "\n")
    print(f"patch: {count} gates for {len(changed)} changed pins, written to {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tile-ports", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    libraries = unpacked_libraries(os.path.join(work, "lib"))
    spare_lib = os.path.join(work, "spare_kinds.lib")
    spare_library(libraries[0], spare_lib)

    # both designs cut at their state
    for name, netlist in (("old", arguments.old), ("new", arguments.new)):
        script = os.path.join(work, f"cut_{name}.ys")
        with open(script, "w") as handle:
            handle.write(cut_script(libraries, netlist, arguments.tile_ports, f"{name}_cut",
                                    os.path.join(work, f"{name}_cut.v")))
        run_yosys(script, os.path.join(work, f"cut_{name}.log"))

    # Changed outputs: ABC's SAT sweep merges the two sides of every output that it proves
    # equal, and each output left apart is refuted by a SAT counterexample of its own.
    combinational = libraries[0]
    cut_designs = [f"read_verilog {os.path.join(work, name + '_cut.v')}" for name in ("old", "new")]
    reading = [f"read_liberty -ignore_miss_func {path}" for path in combinational] + cut_designs
    compared = os.path.join(work, "compare_out.v")
    lines = reading + [
        "hierarchy -check",
        "flatten",
        "opt_clean -purge",
        "miter -equiv -flatten -make_outcmp old_cut new_cut miter",
        "hierarchy -top miter",
        "opt -fast",
        "abc -g AND -script +strash;dc2;fraig;strash;dc2;fraig",
        "opt -fast",
        "opt_clean -purge",
        f"write_verilog -noattr {compared}",
    ]
    script = os.path.join(work, "compare.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run_yosys(script, os.path.join(work, "compare.log"))
    changed, proven = outputs_apart(compared)
    if not changed:
        sys.exit("no output of the cut designs changed")
    lines = reading + [
        "hierarchy -check",
        "flatten",
        "opt_clean -purge",
        "miter -equiv -flatten -make_outcmp old_cut new_cut miter",
        "hierarchy -top miter",
        "flatten",
    ]
    lines += [f"sat -prove {escaped('cmp_' + name)} 1 -falsify" for name in changed]
    script = os.path.join(work, "refute.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run_yosys(script, os.path.join(work, "refute.log"))
    print(f"outputs of the cut designs: {proven} proved equal, {len(changed)} changed, each refuted by SAT")
    for name in changed:
        print(f"  {name}")

    # Patch: each changed pin's new function over the routed design's nets, on the spare kinds,
    # mapped on its own, so that no gate is shared between two pins and every net of the patch
    # stays near its register.
    inputs = port_names(os.path.join(work, "old_cut.v"), "input")
    if inputs != port_names(os.path.join(work, "new_cut.v"), "input"):
        sys.exit("the cut designs have different inputs")
    # ABC scripts tried on each pin; the mapping with the fewest gates is kept
    scripts = []
    for number, commands in enumerate(ABC_SCRIPTS):
        path = os.path.join(work, f"patch_{number}.abc")
        with open(path, "w") as handle:
            handle.write("\n".join(commands.split(";")) + "\n")
        scripts.append(path)
    jobs = []
    for index, name in enumerate(changed):
        wrapper = os.path.join(work, f"patch_{index}.v")
        with open(wrapper, "w") as handle:
            handle.write(patch_wrapper(inputs, [name]))
        lines = [f"read_liberty -ignore_miss_func {path}" for path in combinational]
        lines += [
            f"read_verilog {os.path.join(work, 'old_cut.v')}",
            f"read_verilog {os.path.join(work, 'new_cut.v')}",
            f"read_verilog {wrapper}",
            "hierarchy -top patch",
            "flatten",
            "techmap",
            "opt -full",
            "opt_clean -purge",
            "design -save cone",
        ]
        for number, abc_script in enumerate(scripts):
            lines += [
                "design -load cone",
                f"abc -liberty {spare_lib} -script {abc_script}",
                "opt_clean -purge",
                f"tee -o {os.path.join(work, f'patch_{index}_{number}_stat.txt')} stat",
                f"write_verilog -noattr {os.path.join(work, f'patch_{index}_{number}.v')}",
            ]
        script = os.path.join(work, f"patch_{index}.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log = open(os.path.join(work, f"patch_{index}.log"), "w")
        jobs.append((script, log, subprocess.Popen(["yosys", "-s", script], stdout=log, stderr=subprocess.STDOUT)))
    for script, log, job in jobs:
        if job.wait():
            sys.exit(f"yosys failed on {script}")
        log.close()
    for index, name in enumerate(changed):
        counts = []
        for number in range(len(scripts)):
            text = open(os.path.join(work, f"patch_{index}_{number}_stat.txt")).read()
            match = re.search(r"^\s+(\d+) cells$", text, re.M)
            if not match:
                sys.exit(f"no cell count for pin {name} with {ABC_SCRIPTS[number]}")
            counts.append(int(match.group(1)))
        best = counts.index(min(counts))
        shutil.copy(os.path.join(work, f"patch_{index}_{best}.v"), os.path.join(work, f"patch_{index}_mapped.v"))
        print(f"  {name}: {counts[best]} gates with {ABC_SCRIPTS[best]} (tried {counts})")
    write_patch([os.path.join(work, f"patch_{index}_mapped.v") for index in range(len(changed))],
                changed, arguments.patch)


if __name__ == "__main__":
    main()
