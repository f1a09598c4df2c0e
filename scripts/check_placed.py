#!/usr/bin/env python3
"""Holds the placed edca block to the floorplan and scan targets of the flow."""
import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile

PLATFORM = "platforms/ihp-sg13g2"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# macro instances by prefix: orientation in DEF terms (MX is FS)
MACRO_ORIENT = {
    "u_pbuf0": "FS", "u_pbuf1": "N", "u_pbuf2": "FS", "u_pbuf3": "N",
    "u_ring0": "FS", "u_ring1": "N", "u_bitmap": "N", "u_seqno": "N",
}
CLOCK_PORTS = ("core_clk", "csr_clk", "phy_clk", "dma_clk")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, cells):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "CLASS" and pin is None:
            cells[name]["class"] = words[1]
        elif name and words[0] == "PIN":
            pin = words[1]
            cells[name]["pins"][pin] = "INPUT"
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def read_sites(path, cells):
    site = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SITE"]:
            site = words[1]
        elif site and words[:1] == ["SIZE"]:
            cells[site] = {"size": (float(words[1]), float(words[3])), "class": "SITE", "pins": {}}
            site = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(match.group(1))] = terms
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE \w+ )\s*(\w+) \d+", special.group(1)))
        design["special_layers"].update(re.findall(r"\+ LAYER (\w+)", special.group(1)))
    return design


def netlist_instances(path):
    masters = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", open(path).read(), re.M):
        masters[unescape(match.group(2))] = match.group(1)
    return masters


class Checker:
    def __init__(self, design, cells, settings, netlist):
        self.design = design
        self.cells = cells
        self.settings = settings
        self.netlist = netlist
        self.failures = []
        self.dbu = design["dbu"]
        self.pin_nets = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_nets[(inst, pin)] = net
        self.port_nets = {name: pin["net"] for name, pin in design["pins"].items()}

    def fail(self, rule, text):
        self.failures.append(f"{rule}: {text}")

    def report(self, rule, text):
        print(f"{rule}: {text}")

    def size(self, master):
        width, height = self.cells[master]["size"]
        return round(width * self.dbu), round(height * self.dbu)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.size(component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def core(self):
        # rows count one site high; the last row's top closes the core
        rows = self.design["rows"]
        height = round(self.cells["CoreSite"]["size"][1] * self.dbu)
        return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[1] for r in rows) + height)

    def macros(self):
        found = {}
        for name, component in self.design["components"].items():
            if self.cells.get(component["master"], {}).get("class") == "BLOCK":
                found[name.split(".")[0]] = name
        return found

    # utilization of the netlist as placed, scan flops at their size
    def check_utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        target = float(self.settings["CORE_UTILIZATION"])
        # The netlist is the synthesized one with every flop at the size of
        # its scan flop, as the floorplan sized it; placement may resize or
        # replace buffers, which the second figure shows.
        plain_flop, scan_flop = self.settings["SCAN_FLOP_MAP"].split(":")
        netlist_area = 0
        for name, master in self.netlist.items():
            if master == plain_flop:
                master = scan_flop
            width, height = self.size(master)
            netlist_area += width * height
        placed_area = 0
        for name, component in self.design["components"].items():
            width, height = self.size(component["master"])
            if self.cells[component["master"]]["class"] not in ("CORE", "BLOCK"):
                continue
            placed_area += width * height
        utilization = 100.0 * netlist_area / core_area
        self.report("utilization", f"netlist {utilization:.2f}% of the core (target {target:g}), "
                    f"all placed cells {100.0 * placed_area / core_area:.2f}%")
        if abs(utilization - target) > 0.5:
            self.fail("utilization", f"{utilization:.2f}% is not within half a point of {target:g}%")
        die = self.design["die"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        self.report("outline", f"die {(die[2] - die[0]) / self.dbu:.2f} x {(die[3] - die[1]) / self.dbu:.2f} um, "
                    f"ratio {ratio:.3f}, core margins {[m / self.dbu for m in margins]} um")
        if abs(ratio - float(self.settings["DIE_ASPECT_RATIO"])) > 0.01:
            self.fail("outline", f"die ratio {ratio:.3f} is not {self.settings['DIE_ASPECT_RATIO']}")
        margin = float(self.settings["CORE_MARGIN"]) * self.dbu
        if any(abs(m - margin) > 0.5 * self.dbu for m in margins):
            self.fail("outline", f"core margins {[m / self.dbu for m in margins]} um are not {margin / self.dbu:g} um")

    # macros: orientation, grid, edges, channels and keep-outs
    def check_macros(self):
        macros = self.macros()
        halo = round(float(self.settings["MACRO_PLACE_HALO"]) * self.dbu)
        core = self.core()
        for prefix, orient in MACRO_ORIENT.items():
            if prefix not in macros:
                self.fail("macros", f"no macro under {prefix}")
                continue
            component = self.design["components"][macros[prefix]]
            if component["status"] not in ("FIXED", "FIRM"):
                self.fail("macros", f"{prefix} is {component['status']}, not fixed")
            if component["orient"] != orient:
                self.fail("macros", f"{prefix} is {component['orient']}, expected {orient}")
            if component["x"] % 5 or component["y"] % 5:
                self.fail("macros", f"{prefix} is off the manufacturing grid")
        if any(prefix not in macros for prefix in MACRO_ORIENT):
            return
        boxes = {prefix: self.box(name) for prefix, name in macros.items()}
        near = 2 * 0.48 * self.dbu
        row = 3.78 * self.dbu
        for prefix in ("u_pbuf0", "u_pbuf1", "u_pbuf2", "u_pbuf3"):
            if abs(boxes[prefix][0] - core[0]) > near:
                self.fail("macros", f"{prefix} is not against the west core edge")
        for prefix in ("u_pbuf0", "u_ring0"):
            if abs(boxes[prefix][1] - core[1]) > row:
                self.fail("macros", f"{prefix} is not on the south core edge")
        for prefix in ("u_bitmap", "u_seqno"):
            if abs(boxes[prefix][3] - core[3]) > row:
                self.fail("macros", f"{prefix} is not on the north core edge")
            if boxes[prefix][0] + boxes[prefix][2] < core[0] + core[2] - (boxes[prefix][2] - boxes[prefix][0]):
                self.fail("macros", f"{prefix} is not in the east half")
        if boxes["u_ring0"][0] < boxes["u_pbuf0"][2] + 2 * halo:
            self.fail("macros", "the ring memories are not east of the payload column")
        for low, high, setting in (("u_pbuf0", "u_pbuf1", "CHANNEL_A_WIDTH"), ("u_pbuf2", "u_pbuf3", "CHANNEL_B_WIDTH"),
                                   ("u_ring0", "u_ring1", "CHANNEL_C_WIDTH")):
            channel = (boxes[high][1] - boxes[low][3]) / self.dbu
            width = float(self.settings[setting])
            self.report("channels", f"{low}-{high} {channel:.2f} um (planned {width:g})")
            if channel < width - 0.01 or channel > width + 3.78 + 0.01:
                self.fail("channels", f"{low}-{high} is {channel:.2f} um, planned {width:g}")
        names = list(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if gap < 2 * halo:
                    self.fail("halos", f"{first} and {second} are {gap / self.dbu:.2f} um apart")
            a = boxes[first]
            if a[0] < core[0] or a[1] < core[1] or a[2] > core[2] or a[3] > core[3]:
                self.fail("macros", f"{first} leaves the core")
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        inside = 0
        for name, component in self.design["components"].items():
            if self.cells[component["master"]]["class"] != "CORE" or component["x"] is None:
                continue
            box = self.box(name)
            for keep in keepouts:
                if box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3]:
                    inside += 1
                    if inside <= 5:
                        self.fail("halos", f"{name} lies in a macro keep-out")
                    break
        if inside > 5:
            self.fail("halos", f"{inside} cells lie in macro keep-outs")

    # pins by interface
    def check_pins(self):
        pins = self.design["pins"]
        die = self.design["die"]
        macros = self.macros()
        if any(prefix not in macros for prefix in MACRO_ORIENT):
            self.fail("pins", "sides can't be judged without every macro")
            return
        boxes = {prefix: self.box(name) for prefix, name in macros.items()}

        def edge(pin):
            if pin["x"] is None:
                return None
            distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                        "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            return min(distance, key=distance.get)

        def group(pattern):
            return [name for name in pins if re.fullmatch(pattern, name)]

        def expect(names, side, test=None, text=""):
            for name in names:
                pin = pins[name]
                if edge(pin) != side:
                    self.fail("pins", f"{name} is on the {edge(pin)} edge, not {side}")
                elif test and not test(pin):
                    self.fail("pins", f"{name} {text}")

        expect(group(r"phy_.*") + ["rst_phy_n"], "east")
        channel_a = (boxes["u_pbuf0"][3], boxes["u_pbuf1"][1])
        channel_b = (boxes["u_pbuf2"][3], boxes["u_pbuf3"][1])
        dma = [name for name in group(r"dma_.*") if name != "dma_clk"]
        expect(dma, "west", lambda p: channel_a[0] <= p["y"] <= channel_a[1] or channel_b[0] <= p["y"] <= channel_b[1],
               "is not beside channel A or B")
        expect(["dma_clk", "rst_dma_n"], "west", lambda p: channel_a[0] <= p["y"] <= channel_b[1],
               "is not between the channels")
        expect(group(r"axil_.*") + ["rst_csr_n"], "west", lambda p: p["y"] >= boxes["u_pbuf3"][3],
               "is not above the payload column")
        expect(group(r"rxs_.*") + ["rst_core_n"], "north", lambda p: p["x"] <= boxes["u_bitmap"][0],
               "is not west of the stores")
        middle = (die[0] + die[2]) / 2
        expect(["core_clk", "csr_clk"], "north", lambda p: abs(p["x"] - middle) <= 0.01 * (die[2] - die[0]),
               "is not in the middle of the north edge")
        if abs(pins["core_clk"]["x"] - pins["csr_clk"]["x"]) > 4 * 0.48 * self.dbu:
            self.fail("pins", "core_clk and csr_clk are not adjacent")
        ring_east = max(boxes["u_ring0"][2], boxes["u_ring1"][2])
        expect(group(r"scan_.*") + ["test_mode"], "south", lambda p: p["x"] >= ring_east, "is not east of the rings")
        for clock, pattern in (("phy_clk", r"phy_.*"),):
            places = sorted(pins[name]["y"] for name in group(pattern))
            median = statistics.median(places)
            spread = (places[-1] - places[0]) or 1
            if abs(pins[clock]["y"] - median) > 0.1 * spread:
                self.fail("pins", f"{clock} at {pins[clock]['y'] / self.dbu:.1f} um is not in the middle "
                          f"({median / self.dbu:.1f} um) of its interface's pins")

    # layers
    def check_layers(self):
        minimum, maximum = self.settings.get("MIN_ROUTING_LAYER"), self.settings.get("MAX_ROUTING_LAYER")
        if (minimum, maximum) != ("Metal1", "Metal5"):
            self.fail("layers", f"signal layers are {minimum}-{maximum}, not Metal1-Metal5")
        signal = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
        for name, pin in self.design["pins"].items():
            if pin["layer"] and pin["layer"] not in signal and pin["net"] not in ("VDD", "VSS"):
                self.fail("layers", f"signal pin {name} is on {pin['layer']}")
        if self.design["wire_layers"] - signal - {"Via1", "Via2", "Via3", "Via4"}:
            self.fail("layers", f"signal wires on {sorted(self.design['wire_layers'] - signal)}")
        for name, pin in self.design["pins"].items():
            if pin["layer"] == "TopMetal2":
                self.fail("layers", f"pin {name} is on TopMetal2")
        if "TopMetal2" in self.design["special_layers"]:
            self.fail("layers", "the supply grid uses TopMetal2")

    # scan chains, traced in the placed netlist
    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = self.design["components"][inst]["master"]
            if self.cells[master]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        for name, pin in self.design["pins"].items():
            if pin["net"] == net:
                return "PIN", name
        return None

    def domain(self, flop):
        net = self.pin_nets.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            pins = self.cells[self.design["components"][inst]["master"]]["pins"]
            entry = "CLK" if "CLK" in pins else "A"
            net = self.pin_nets.get((inst, entry))
        return None

    def first_stage(self, flop, domain):
        net = self.pin_nets.get((flop, "D"))
        for _ in range(8):
            source = self.driver(net) if net else None
            if source is None:
                return False
            if source[0] == "PIN":
                return True
            master = self.design["components"][source[0]]["master"]
            if re.match(r"sg13g2_s?df", master):
                return self.domain(source[0]) != domain
            if not master.startswith("sg13g2_buf_"):
                return False
            net = self.pin_nets.get((source[0], "A"))
        return False

    def loads_through_buffers(self, net):
        found, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.design["components"][inst]["master"]
                if master.startswith("sg13g2_buf_") and pin == "A":
                    out = self.pin_nets.get((inst, "X"))
                    if out:
                        stack.append(out)
                elif pin == "SCD":
                    found.append((inst, pin))
        return found

    def check_chains(self):
        limit = int(self.settings["SCAN_MAX_CHAIN_LENGTH"])
        count = int(self.settings["SCAN_CHAIN_COUNT"])
        flops = {name for name, component in self.design["components"].items()
                 if re.match(r"sg13g2_sdfrbp_\d+$", component["master"]) and not name.startswith("spare_")}
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"sg13g2_dfrbp", component["master"])]
        if plain:
            self.fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        chained = set()
        lengths = {}
        for index in range(count):
            port = f"scan_in[{index}]"
            if port not in self.port_nets:
                self.fail("scan", f"no port {port}")
                continue
            chain = []
            ended = False
            loads = [load for load in self.loads_through_buffers(self.port_nets[port]) if load[0] != "PIN"]
            while len(loads) == 1 and len(chain) <= len(flops):
                flop = loads[0][0]
                chain.append(flop)
                q = self.pin_nets.get((flop, "Q"))
                reached = self.loads_through_buffers(q) if q else []
                loads = [load for load in reached if load[0] != "PIN"]
                if f"scan_out[{index}]" in [pin for inst, pin in reached if inst == "PIN"]:
                    ended = True
                    break
            if chain and not ended:
                self.fail("scan", f"chain {index} does not end on scan_out[{index}]")
            if not chain:
                self.fail("scan", f"chain {index} is empty")
                continue
            domains = {self.domain(flop) for flop in chain}
            if len(domains) != 1 or None in domains:
                self.fail("scan", f"chain {index} crosses domains {sorted(str(d) for d in domains)}")
            domain = sorted(str(d) for d in domains)[0]
            if len(chain) > limit:
                self.fail("scan", f"chain {index} holds {len(chain)} flops, over {limit}")
            if self.first_stage(chain[-1], domain):
                self.fail("scan", f"chain {index} ends on the synchronizer first stage {chain[-1]}")
            repeated = chained & set(chain)
            if repeated:
                self.fail("scan", f"chain {index} repeats {sorted(repeated)[0]}")
            chained.update(chain)
            lengths.setdefault(domain, []).append(len(chain))
            self.report("scan", f"chain {index:2d} {domain:<8} {len(chain):4d} flops")
        for domain, sizes in lengths.items():
            if max(sizes) - min(sizes) > max(2, 0.05 * max(sizes)):
                self.fail("scan", f"{domain} chains are uneven: {sizes}")
        missing = flops - chained
        if missing:
            self.fail("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

        # spare flops stay off the chains with their scan pins tied
        spares = sorted(name for name, component in self.design["components"].items()
                        if re.match(r"sg13g2_sdfrbp_\d+$", component["master"]) and name.startswith("spare_"))
        for flop in spares:
            if flop in chained:
                self.fail("scan", f"spare flop {flop} is on a chain")
            for pin in ("SCE", "SCD"):
                net = self.pin_nets.get((flop, pin))
                source = self.driver(net) if net else None
                if source is None or source[0] == "PIN" or \
                        not self.design["components"][source[0]]["master"].startswith("sg13g2_tielo"):
                    self.fail("scan", f"spare flop {flop} has {pin} not on a tie")
        self.report("scan", f"{len(spares)} spare flops off the chains")

    def run(self):
        self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_layers()
        self.check_chains()
        for failure in self.failures:
            print(f"FAIL {failure}")
        print("check_placed: " + ("FAIL" if self.failures else "PASS"))
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cases", help="folder of sed scripts that each must make the check fail")
    args = parser.parse_args()

    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.isfile(path):
            print(f"check_placed: FAIL, {path} is missing")
            return 1
    settings = read_settings(args.settings)
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        print("check_placed: FAIL, FLOW_HOME and PDK_ROOT must be set")
        return 1
    cells = {}
    read_sites(os.path.join(flow_home, PLATFORM, "lef/sg13g2_stdcell.lef"), cells)
    read_lef(os.path.join(flow_home, PLATFORM, "lef/sg13g2_stdcell.lef"), cells)
    for macro in settings["MACROS"].split():
        read_lef(os.path.join(pdk_root, SRAM_LEF, macro + ".lef"), cells)
    netlist = netlist_instances(args.netlist)

    if not args.cases:
        return Checker(read_def(args.def_file), cells, settings, netlist).run()

    if Checker(read_def(args.def_file), cells, settings, netlist).run() != 0:
        print("check_placed: FAIL, the unchanged DEF must pass before its cases count")
        return 1
    missed = []
    cases = sorted(name for name in os.listdir(args.cases) if name.endswith(".sed"))
    if not cases:
        print("check_placed: FAIL, no cases")
        return 1
    for case in cases:
        with tempfile.NamedTemporaryFile("w", suffix=".def") as bad:
            subprocess.run(["sed", "-f", os.path.join(args.cases, case), args.def_file], stdout=bad, check=True)
            bad.flush()
            if open(bad.name).read() == open(args.def_file).read():
                print(f"case {case}: changes nothing")
                missed.append(case)
                continue
            print(f"case {case}")
            if Checker(read_def(bad.name), cells, settings, netlist).run() == 0:
                missed.append(case)
    print("cases: " + (f"MISSED {' '.join(missed)}" if missed else f"all {len(cases)} fail as they should"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
