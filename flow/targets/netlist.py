# Register graph of the tile and top netlists, read through Yosys
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

SCAN_PINS = {"SE", "SI"}


class Unmeasured(Exception):
    pass


def verdict(ok, name, figure, limit, details=()):
    print(f"{'PASS' if ok else 'FAIL'} {name} {figure} (limit {limit})")
    details = list(details)
    for line in details[:12]:
        print(f"  {line}")
    if len(details) > 12:
        print(f"  ... {len(details) - 12} more")
    return ok


def run(main):
    """Exit 0 when every item passes, 1 when one fails, 2 when the check can't run"""
    try:
        sys.exit(0 if main() else 1)
    except Unmeasured as error:
        print(f"FAIL {os.path.splitext(os.path.basename(sys.argv[0]))[0]} unmeasured ({error})")
        sys.exit(2)


def liberty_files(platform):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for group in ("AO", "OA", "INVBUF", "SIMPLE"):
        for flavour in ("LVT", "SLVT", "RVT"):
            files += sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))[:1]
    for flavour in ("LVT", "SLVT", "RVT"):
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    files.append(f"{lib_dir}/fakeregfile_32x46.lib")
    missing = [path for path in files if not os.path.exists(path)]
    if missing or len(files) != 16:
        raise Unmeasured(f"Liberty files missing under {lib_dir}: {missing}")
    return files


def sequential_cells(paths):
    """Kind (flop, gate or memory) and clock pins of each sequential cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w.]+)", chunk).group(1)
            if "clock_gating_integrated_cell" in chunk:
                kind = "gate"
            elif re.search(r"\bmemory\s*\(", chunk):
                kind = "memory"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk):
                kind = "flop"
            else:
                continue
            clocks = set()
            for piece in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r"\s*\"?(\w+)", piece).group(1)
                if re.search(r"\bclock\s*:\s*true", piece):
                    clocks.add(pin)
            cells[name] = (kind, clocks)
    return cells


def read_json(tile_netlist, top_netlist, platform, cache):
    """Both netlists as one Yosys JSON, rebuilt when an input changes"""
    for path in (tile_netlist, top_netlist):
        if not os.path.isfile(path):
            raise Unmeasured(f"missing netlist {path}")
    libs = liberty_files(platform)
    key = json.dumps([[path, os.path.getsize(path), os.path.getmtime(path)] for path in (tile_netlist, top_netlist)])
    stamp = cache + ".key"
    if not (os.path.exists(cache) and os.path.exists(stamp) and open(stamp).read() == key):
        if os.path.exists(stamp):
            os.remove(stamp)
        script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
        script += f"read_verilog {tile_netlist} {top_netlist}; hierarchy -top rxdsp; write_json {cache}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            raise Unmeasured(f"yosys could not read the netlists: {result.stderr.strip()[-400:]}")
        with open(stamp, "w") as stream:
            stream.write(key)
    with open(cache) as stream:
        return json.load(stream), sequential_cells([lib for lib in libs if "SEQ" in lib or "fakeregfile" in lib])


class Module:
    def __init__(self, name, data, sequential, blocks):
        self.name = name
        self.ports = data["ports"]
        self.types = {}
        self.kinds = {}
        self.pins = {}
        self.directions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = (None, port, index)
        for cell, info in data["cells"].items():
            connections = info["connections"]
            if not connections:
                continue
            if "port_directions" not in info:
                raise Unmeasured(f"{name}: {cell} is a {info['type']}, which no Liberty file or netlist defines")
            self.types[cell] = info["type"]
            self.kinds[cell] = "block" if info["type"] in blocks else sequential.get(info["type"], ("comb", set()))[0]
            clocks = sequential.get(info["type"], (None, set()))[1]
            self.pins[cell] = connections
            self.directions[cell] = info["port_directions"]
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if info["port_directions"][pin] == "output":
                        self.driver[bit] = (cell, pin, index)
                    elif pin not in clocks and not (self.kinds[cell] in ("flop", "gate") and pin in SCAN_PINS):
                        self.loads[bit].append((cell, pin, index))
                        self.inputs[cell].append(bit)

    def port_bits(self, port):
        if port not in self.ports:
            raise Unmeasured(f"{self.name} has no port {port}")
        return self.ports[port]["bits"]

    def cells_of(self, cell_type):
        return sorted(cell for cell, own_type in self.types.items() if own_type == cell_type)

    def outputs(self, cell):
        return [bit for pin, bits in self.pins[cell].items() if self.directions[cell][pin] == "output"
                for bit in bits if not isinstance(bit, str)]

    def stages(self, sources):
        """Fewest registers crossed from the source bits to every bit that they reach"""
        # Clock, scan and clock-gate pins end a path, and so do the pins of a
        # hardened block, whose own stages are counted at its level.
        distance = {bit: 0 for bit in sources if not isinstance(bit, str)}
        queue = deque((0, bit) for bit in distance)
        while queue:
            steps, bit = queue.popleft()
            if distance[bit] < steps:
                continue
            for cell, _, _ in self.loads[bit]:
                kind = self.kinds[cell]
                if kind not in ("comb", "flop", "memory"):
                    continue
                step = 0 if kind == "comb" else 1
                for output in self.outputs(cell):
                    if distance.get(output, 1 << 30) > steps + step:
                        distance[output] = steps + step
                        if step:
                            queue.append((steps + step, output))
                        else:
                            queue.appendleft((steps, output))
        return distance

    def stages_back(self, sinks):
        """Fewest registers crossed from every bit that reaches the sink bits"""
        distance = {bit: 0 for bit in sinks if not isinstance(bit, str)}
        queue = deque((0, bit) for bit in distance)
        while queue:
            steps, bit = queue.popleft()
            if distance[bit] < steps or bit not in self.driver:
                continue
            cell = self.driver[bit][0]
            if cell is None or self.kinds[cell] not in ("comb", "flop", "memory"):
                continue
            step = 0 if self.kinds[cell] == "comb" else 1
            for source in self.inputs[cell]:
                if distance.get(source, 1 << 30) > steps + step:
                    distance[source] = steps + step
                    if step:
                        queue.append((steps + step, source))
                    else:
                        queue.appendleft((steps, source))
        return distance

    def path_counts(self, sources, targets):
        """Registers from each source bit to the targets and from the sources to
        each target bit, or None where a bit is not reached"""
        sources = [bit for bit in sources if not self.constant(bit)]
        targets = [bit for bit in targets if not self.constant(bit)]
        forward = self.stages(sources)
        backward = self.stages_back(targets)
        return [forward.get(bit) for bit in targets] + [backward.get(bit) for bit in sources]

    def register_inputs(self, distance):
        """Fewest registers crossed to the data inputs of each register"""
        arrival = {}
        for bit, steps in distance.items():
            for cell, _, _ in self.loads[bit]:
                if self.kinds[cell] in ("flop", "memory") and arrival.get(cell, 1 << 30) > steps:
                    arrival[cell] = steps
        return arrival

    def fanin(self, bit):
        """Registers and input ports behind a bit, through combinational cells"""
        found = set()
        seen = set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit not in self.driver:
                found.add(("undriven", bit))
                continue
            cell, pin, _ = self.driver[bit]
            if cell is None:
                found.add(("port", pin))
            elif self.kinds[cell] == "comb":
                for input_pin, bits in self.pins[cell].items():
                    if self.directions[cell][input_pin] == "input":
                        pending += bits
            else:
                found.add((self.kinds[cell], cell))
        return found

    def constant(self, bit):
        """A bit tied off, directly or by a tie cell, also behind buffers and
        inverters (repair may buffer a tie cell's long wire)"""
        for _ in range(256):
            if isinstance(bit, str):
                return True
            cell = self.driver.get(bit, (None,))[0]
            if cell is None or self.kinds[cell] != "comb":
                return False
            inputs = [bits for name, bits in self.pins[cell].items() if self.directions[cell][name] == "input"]
            if not inputs:
                return True
            if len(inputs) != 1 or len(inputs[0]) != 1 or not re.match(r"(BUF|HB|INV)", self.types[cell]):
                return False
            bit = inputs[0][0]
        return False

    def trace_back(self, bit):
        """Driver behind buffers and inverters, and the inversions on the way"""
        inversions = 0
        for _ in range(256):
            if isinstance(bit, str) or bit not in self.driver:
                return None, inversions
            cell, pin, index = self.driver[bit]
            if cell is None or self.kinds[cell] != "comb":
                return (cell, pin, index), inversions
            inputs = [bits for name, bits in self.pins[cell].items() if self.directions[cell][name] == "input"]
            cell_type = self.types[cell]
            if len(inputs) != 1 or len(inputs[0]) != 1 or not re.match(r"(BUF|HB|INV)", cell_type):
                return (cell, pin, index), inversions
            if cell_type.startswith("INV"):
                inversions += 1
            bit = inputs[0][0]
        return None, inversions


def load():
    """The tile and the top from the netlists named in the environment"""
    cache = os.path.join(os.environ.get("TARGETS_OUT", "build/targets"), "netlist.json")
    os.makedirs(os.path.dirname(cache), exist_ok=True)
    data, sequential = read_json(os.environ["TILE_NETLIST"], os.environ["TOP_NETLIST"],
                                 os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), cache)
    modules = data["modules"]
    for name in ("lane_tile", "rxdsp"):
        if name not in modules:
            raise Unmeasured(f"no module {name} in the netlists")
    tile = Module("lane_tile", modules["lane_tile"], sequential, {"lane_tile"})
    top = Module("rxdsp", modules["rxdsp"], sequential, {"lane_tile"})
    return tile, top


def tiles_by_lane(top):
    """Tile instances by lane, from their names (g_tile[i].u_tile)"""
    lanes = {}
    for cell in top.cells_of("lane_tile"):
        match = re.match(r"g_tile\[(\d+)\]\.u_tile$", cell)
        if not match:
            raise Unmeasured(f"tile instance {cell} has no lane in its name")
        lanes[int(match.group(1))] = cell
    if sorted(lanes) != list(range(8)):
        raise Unmeasured(f"tiles found for lanes {sorted(lanes)}, not 0 to 7")
    return [lanes[lane] for lane in range(8)]
