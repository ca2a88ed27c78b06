# Switching activity of RTL bench runs

import json
import re
from pathlib import Path

import cellmodels
from checklib import MACROS, ROOT, CannotRun, need_file, need_tool, run_tool, work_dir

WRAPPER = """// Activity recorder around the bench

`timescale 1ns/1ps

module activity_top;

  {bench_top} tb ();

  real stop_ns;
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, activity_top.tb.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
"""

SCOPE = "activity_top/tb/dut"
NET_LINE = re.compile(r"^(\s*\()(\S+)((?:\s*\(T[01ZXBC]\s+\d+\))+)(\).*)$")
VALUE = re.compile(r"\((T[01ZXBC])\s+(\d+)\)")
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
# Every flop and latch of the kit, the set and reset flops (DFFASRHQN) of the reset synchronizers included
REGISTER = re.compile(r"^(SDF[HL]|DFF|ASYNC_DFF|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
SPARE_LIST = "spares_used.tsv"


class Bench:
    """The project's bench built once around the RTL, run once for each workload."""

    def __init__(self, check, rtl_files=None, bench_files=None, bench_top=None, timeout=3600, folder=None,
                 design_file=None):
        self.check = check
        self.timeout = timeout
        self.folder = folder or work_dir("rtl_bench")
        self.folder.mkdir(parents=True, exist_ok=True)
        design = json.loads(need_file(design_file or ROOT / "design.json", "design description").read_text())
        bench = design.get("bench") or {}
        self.bench_top = bench_top or bench.get("top")
        self.bench_files = [need_file(ROOT / name if not str(name).startswith("/") else name, "bench file")
                            for name in (bench_files or bench.get("files") or [])]
        if not self.bench_top or not self.bench_files:
            raise CannotRun("design.json names no bench")
        if rtl_files:
            self.rtl_files = [need_file(name, "RTL file").resolve() for name in rtl_files]
        else:
            self.rtl_files = [need_file(ROOT / name, "RTL file") for name in design["files"]]
            for macro in design.get("macros") or []:
                self.rtl_files.append(need_file(ROOT / "tb" / "macros" / f"{macro}.v", "SRAM model"))
        self.period_ns = design["clocks"][0]["period_ns"]
        self.clock_ports = {clock["port"] for clock in design["clocks"]}
        self.binary = None

    def build(self):
        need_tool("verilator")
        cells = set()
        for path in self.rtl_files:
            cells.update(KIT_CELL.findall(path.read_text(errors="replace")))
        models = cellmodels.build(self.folder, cells) if cells else []
        wrapper = self.folder / "activity_top.sv"
        text = WRAPPER.format(bench_top=self.bench_top)
        if not wrapper.is_file() or wrapper.read_text() != text:
            wrapper.write_text(text)
        build = self.folder / "obj"
        binary = build / "activity"
        sources = [*models, *self.rtl_files, *self.bench_files, wrapper]
        listing = self.folder / "sources.txt"
        names = "".join(f"{path}\n" for path in sources)

        # Reuse the last build when no source has changed since, because the power and IR checks share it.
        if (binary.is_file() and listing.is_file() and listing.read_text() == names
                and all(binary.stat().st_mtime > Path(path).stat().st_mtime for path in sources)):
            self.check.say(f"reusing the bench build in {build}")
            self.binary = binary
            return
        listing.unlink(missing_ok=True)
        self.check.say(f"building the bench around the RTL ({len(self.rtl_files)} files, {len(cells)} kit cells)")
        run_tool(["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--timescale", "1ns/1ps", "--top-module", "activity_top", "-j", "2", "--Mdir", build,
                  "-CFLAGS", "-O1", "-o", "activity", *models, *self.rtl_files, *self.bench_files, wrapper],
                 self.folder / "build.log", self.timeout)
        self.binary = need_file(binary, "bench binary")
        listing.write_text(names)

    def run(self, label, plusargs, stop_ns=None, saif=None):
        if self.binary is None:
            self.build()
        command = [self.binary, *plusargs, f"+period_ns={self.period_ns}", "+verilator+rand+reset+2",
                   "+verilator+seed+3"]
        if saif:
            command.append(f"+saif={saif}")
        if stop_ns is not None:
            command.append(f"+stop_ns={stop_ns}")
        # The bench reads its case files by paths from the project root.
        return run_tool(command, self.folder / f"{label}.log", self.timeout, cwd=ROOT)

    def activity(self, workload, plusargs):
        """A SAIF file of the workload's measuring window, or of the whole run if it states none."""
        self.check.say(f"running {workload} on the RTL")
        text = self.run(f"{workload}_full", plusargs)
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            raise CannotRun(f"the {workload} run did not pass on the RTL; see {self.folder}/{workload}_full.log")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, flags=re.M))
        start, end = figures.get("power_window_start_ns"), figures.get("power_window_end_ns")
        window = self.folder / f"{workload}.saif"
        if start is None or end is None:
            self.check.say(f"note: the {workload} run prints no power window, so its whole run is measured")
            self.run(f"{workload}_trace", plusargs, saif=window)
            return need_file(window, "SAIF"), None
        start, end = float(start), float(end)
        self.check.say(f"{workload}: recording {start:.0f} to {end:.0f} ns")
        before, until = self.folder / f"{workload}_to_start.saif", self.folder / f"{workload}_to_end.saif"
        self.run(f"{workload}_to_start", plusargs, stop_ns=start, saif=before)
        self.run(f"{workload}_to_end", plusargs, stop_ns=end, saif=until)
        subtract(need_file(until, "SAIF"), need_file(before, "SAIF"), window)
        return window, (start, end)


def split_path(name):
    """A flat instance name cut at the dots that lie outside brackets."""
    parts, depth, current = [], 0, []
    for character in name:
        depth += character == "["
        depth -= character == "]"
        if character == "." and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def idle_registers(netlist):
    """Registers whose clock pin is tied off, such as the spare flops that no change has used."""
    tied = set()
    for cell, pins in netlist.instances.values():
        if TIE_CELL.match(cell):
            tied.update(net for net in pins.values() if isinstance(net, str))
    idle = set()
    for name, (cell, pins) in netlist.instances.items():
        clock = pins.get("CLK")
        if REGISTER.match(cell) and (clock is None or clock in tied or str(clock).startswith("1'b")):
            idle.add(name.lstrip("\\"))
    return idle


def spare_registers(path, netlist):
    """RTL register names of the spare flops that a metal change put into use, from its list of used spares.

    Each row of the list gives the RTL name first and the spare instance third. Rows for gates, pins and
    chain links name no register that the netlist holds as a flop, so they are passed over.
    """
    flops = {name.lstrip("\\") for name, (cell, _) in netlist.instances.items() if REGISTER.match(cell)}
    names = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) < 3 or words[2] not in flops or not re.fullmatch(r"[\w.\[\]]+", words[0]):
            continue
        if names.setdefault(words[2], words[0]) != words[0]:
            raise CannotRun(f"{path} gives {words[2]} two registers, {names[words[2]]} and {words[0]}")
    return names


def annotation(check, netlist, saif, target, clock_ports=(), scope=SCOPE, spares=None):
    """Write the RTL run's activity onto the netlist's register outputs, SRAM outputs and input ports.

    Each line reads 'PIN instance pin toggles_per_ns duty' or 'PORT name toggles_per_ns duty'.
    Returns the names of the registers left out because their clock is tied off.
    """
    duration, values = read_saif(saif)
    duration_ns = duration * saif_timescale_ns(saif)
    if not duration_ns:
        raise CannotRun(f"{saif} has a zero DURATION")

    def rate(record, invert=False):
        return record.get("TC", 0) / duration_ns, record.get("T0" if invert else "T1", 0) / duration

    idle = idle_registers(netlist)
    spare_names = spares or {}
    lines, registers, matched, outputs, unmatched, from_spares = [], 0, 0, 0, [], 0
    for name, (cell, pins) in netlist.instances.items():
        instance = name.lstrip("\\")
        path = "/".join(split_path(instance))
        if REGISTER.match(cell):
            if instance in idle:
                continue
            registers += 1
            pin = "QN" if "QN" in pins else "Q"
            record = values.get(f"{scope}/{path}/{pin}")
            invert = False
            if record is None:
                # A register keeps its RTL name, with the cell type after a '$'; QN shows it inverted.
                rtl_name = spare_names.get(instance) or REGISTER_SUFFIX.sub("", instance)
                record = values.get(f"{scope}/{'/'.join(split_path(rtl_name))}")
                invert = pin == "QN"
                from_spares += record is not None and instance in spare_names
            if record is None:
                unmatched.append(instance)
                continue
            matched += 1
            toggles, duty = rate(record, invert)
            lines.append(f"PIN {instance} {pin} {toggles:.6g} {duty:.6g}")
        elif cell in MACROS:
            bits = pins.get("rd_out")
            for bit in range(len(bits) if isinstance(bits, list) else 1):
                record = values.get(f"{scope}/{path}/rd_out[{bit}]")
                if record is None:
                    unmatched.append(f"{instance}/rd_out[{bit}]")
                    continue
                outputs += 1
                toggles, duty = rate(record)
                lines.append(f"PIN {instance} rd_out[{bit}] {toggles:.6g} {duty:.6g}")
    ports = 0
    for port, direction in netlist.ports.items():
        record = values.get(f"{scope}/{port}")
        # Clock ports take their activity from the constraints.
        if direction == "input" and record is not None and port not in clock_ports:
            ports += 1
            toggles, duty = rate(record)
            lines.append(f"PORT {port} {toggles:.6g} {duty:.6g}")
    check.say(f"activity of {matched} of {registers} clocked registers ({from_spares} of them on spare flops), "
              f"{outputs} SRAM outputs and {ports} input ports taken from the RTL run; {len(idle)} registers "
              f"with a tied clock left out")

    # Stop on a clocked register or SRAM output without a namesake, because the power session would guess it.
    if unmatched:
        listed = ", ".join(unmatched[:10]) + (f" and {len(unmatched) - 10} more" if len(unmatched) > 10 else "")
        raise CannotRun(f"{len(unmatched)} clocked registers or SRAM outputs have no namesake in {saif}: {listed}")
    target.write_text("\n".join(lines) + "\n")
    return idle


def saif_lines(path):
    """Each line of a SAIF file with the instance path that it lies in."""
    stack, depth = [], 0
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"^\s*\(INSTANCE\s+(\S+)", line)
        if match:
            stack.append((match[1], depth))
        yield line, "/".join(name for name, _ in stack)
        plain = re.sub(r"\\.", "", line)
        depth += plain.count("(") - plain.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()


def plain(name):
    return name.replace("\\", "")


def saif_timescale_ns(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)", line)
            if match:
                return int(match[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
    raise CannotRun(f"{path} has no TIMESCALE")


def read_saif(path):
    """The DURATION of a SAIF file and the states of its nets, keyed by their plain RTL paths."""
    values, duration = {}, None
    for line, scope in saif_lines(path):
        match = re.match(r"^\s*\(DURATION\s+(\d+)\)", line)
        if match:
            duration = int(match[1])
        match = NET_LINE.match(line)
        if match:
            values[plain(f"{scope}/{match[2]}")] = {key: int(number) for key, number in VALUE.findall(match[3])}
    if duration is None:
        raise CannotRun(f"{path} has no DURATION")
    return duration, values


def subtract(later, earlier, target):
    """Write the activity between the two runs' ends: the later SAIF less the earlier one."""
    early_duration, early = read_saif(earlier)
    late_duration, _ = read_saif(later)
    if late_duration <= early_duration:
        raise CannotRun(f"{later} is not longer than {earlier}")
    lines = []
    for line, scope in saif_lines(later):
        if re.match(r"^\s*\(DURATION\s+\d+\)", line):
            line = re.sub(r"\d+", str(late_duration - early_duration), line, count=1)
        match = NET_LINE.match(line)
        if match:
            before = early.get(plain(f"{scope}/{match[2]}"), {})
            parts = "".join(f" ({name} {max(0, int(number) - before.get(name, 0))})"
                            for name, number in VALUE.findall(match[3]))
            line = f"{match[1]}{match[2]}{parts}{match[4]}"
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
