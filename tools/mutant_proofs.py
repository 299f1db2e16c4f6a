#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPO = pathlib.Path(__file__).resolve().parent.parent
RTL = REPO / "rtl"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

# The slow corner of the Makefile's LIBS: RVT first, the memories last.
LIBS = [str(LIB_DIR / name) for vt in ("RVT", "LVT", "SLVT") for name in (
    "asap7sc7p5t_INVBUF_%s_SS_nldm_220122.lib.gz" % vt,
    "asap7sc7p5t_SIMPLE_%s_SS_nldm_211120.lib.gz" % vt,
    "asap7sc7p5t_AO_%s_SS_nldm_211120.lib.gz" % vt,
    "asap7sc7p5t_OA_%s_SS_nldm_211120.lib.gz" % vt,
    "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % vt)] + [
    str(LIB_DIR / ("%s.lib" % m)) for m in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]

WRAPPER_TOP = "mp_scope"


# SCOPES

def unit(top, budget=600):
    """A unit alone: every input free, its synchronous reset held for one tick."""
    return {"kind": "unit", "top": top, "name": "unit %s" % top, "clocks": ["clk"],
            "reset": {"rst": 1}, "reset_cycles": 1, "constants": {"scan_en": 0}, "budget": budget}


def wrapper(units, hidden, budget=1200):
    """Units wired as in plover_spw; ports of one name are one net. Each unit's clk
    comes from its own clock gate on clk_core, opened by a free enable <inst>_en or
    the reset (as every gate of spw_clk_ctrl is); clk_free is clk_core. All other
    inputs are free; nets in hidden, read inside the scope alone, are no outputs."""
    names = "+".join(inst for _, inst in units)
    return {"kind": "wrapper", "top": WRAPPER_TOP, "units": units, "hidden": hidden,
            "name": "scope %s" % names, "clocks": ["clk_core"], "reset": {"rst": 1},
            "reset_cycles": 1, "constants": {"scan_en": 0}, "budget": budget}


def block(budget=1200):
    """The whole block from its reset pins: all three held low for 16 cycles of
    both clocks, the integration rule (doc/integration.rst), scan held off. With
    two clocks eqcheck counts reset ticks only under settle_on: each_clock (15
    rounds of clk_core and clk_ring, then a tick of clk_core); without it the
    claim reads 'no tick of any clock counted'. control_rule is off, as in the
    Makefile's two-clock checks: glitches on clocks and resets are not judged."""
    return {"kind": "block", "top": "plover_spw", "name": "block plover_spw",
            "clocks": ["clk_core", "clk_ring"],
            "reset": {"rst_core_n": 0, "rst_cold_n": 0, "rst_ring_n": 0}, "reset_cycles": 16,
            "constants": {"scan_en": 0, "scan_mode": 0}, "control_rule_off": True,
            "settle_on": "each_clock", "budget": budget}


# The relation that carries eqcheck through mutant 26 (a hint is checked, not believed).
# Every flip-flop pairs with its namesake (the map lines that pairing_hints adds), but
# for bits 77 (last) and 78 (flush) of the output skid's two words: those of the
# mutant equal the golden's while the word is valid and are free otherwise, and each
# starts as the golden's. Three invariants of the golden: a stage's dlast is set only
# with op OP_DATA (5) from the same issue, while the stage is valid.
HINTS_26 = """\
word v1 = A:u_read.v1
word v2 = A:u_read.v2
word v3 = A:u_read.v3
word op1 = A:u_read.op1[2:0]
word op2 = A:u_read.op2[2:0]
word op3 = A:u_read.op3[2:0]
word dl1 = A:u_read.dlast1
word dl2 = A:u_read.dlast2
word dl3 = A:u_read.dlast3
word oav = A:u_read.oa_valid
word obv = A:u_read.ob_valid
word oal = A:u_read.oa_word[77]
word oaf = A:u_read.oa_word[78]
word obl = A:u_read.ob_word[77]
word obf = A:u_read.ob_word[78]
word oalb = B:u_read.oa_word[77]
word oafb = B:u_read.oa_word[78]
word oblb = B:u_read.ob_word[77]
word obfb = B:u_read.ob_word[78]
inv ~v1 | ~dl1 | (op1 == 3'd5)
inv ~v2 | ~dl2 | (op2 == 3'd5)
inv ~v3 | ~dl3 | (op3 == 3'd5)
map oalb = oav ? oal : oalb
map oafb = oav ? oaf : oafb
map oblb = obv ? obl : oblb
map obfb = obv ? obf : obfb
start oal = oalb
start oaf = oafb
start obl = oblb
start obf = obfb
"""
SKID_BITS_26 = ["u_read.%s_word_reg[%d]" % (w, b) for w in ("oa", "ob") for b in (77, 78)]

# The relation that carries eqcheck through mutant 1301. Every flip-flop pairs with its namesake.
# Both reset synchronizers of u_clk_ctrl shift on clk_core, and the core one samples
# rst_core_n & rst_cold_n, so each of its stages is high whenever the cold one's is: with scan
# held off, cold implies the core reset, and u_regs' error_stray_q is cleared at any edge where
# the two stray terms can differ.
HINTS_1301 = """\
word c1 = A:u_clk_ctrl.u_core_sync.stage1_q
word c2 = A:u_clk_ctrl.u_core_sync.stage2_q
word c3 = A:u_clk_ctrl.u_core_sync.stage3_q
word k1 = A:u_clk_ctrl.u_cold_sync.stage1_q
word k2 = A:u_clk_ctrl.u_cold_sync.stage2_q
word k3 = A:u_clk_ctrl.u_cold_sync.stage3_q
inv c1 | ~k1
inv c2 | ~k2
inv c3 | ~k3
"""

MUTANTS = [
    {"number": 97, "file": "spw_mbist.v",
     "old": "bus_ce_q  <= run_q & issue_q;", "new": "bus_ce_q  <= 1'b1 & issue_q;",
     "what": "u_mbist.run_q stuck at 1 in 'run_q & issue_q' (bus_ce_q)",
     "scopes": [unit("spw_mbist")]},
    {"number": 26, "file": "spw_transpose_read.v",
     "old": "wire last3   = ((op3 == OP_DATA) & dlast3) |", "new": "wire last3   = ((1'b1) & dlast3) |",
     "what": "'op3 == OP_DATA' stuck at 1 in u_transpose.u_read.last3",
     # The unit alone differs at rw_last and rw_flush while rw_valid is low; u_row_asm
     # is their only reader in plover_spw (through spw_transpose's ports).
     "scopes": [unit("spw_transpose_read"),
                dict(wrapper([("spw_transpose_read", "u_read"), ("spw_row_asm", "u_row_asm")],
                             hidden=["rw_last", "rw_flush"]),
                     hints=HINTS_26, pair_all_but=SKID_BITS_26, ungate=True)]},
    {"number": 7, "file": "spw_pack.v",
     "old": "busy   <= intake_holding | emit_holding | (seq_count != 4'd0) | (dec_valid & dec_ready);",
     "new": "busy   <= 1'b0 | (seq_count != 4'd0) | (dec_valid & dec_ready);",
     "what": "'intake_holding | emit_holding' stuck at 0 in u_pack.busy",
     # u_pack.busy is read by u_regs alone (STATUS.BUSY, the lock and the MBIST
     # start); whether it can differ there with every other unit idle crosses units.
     "scopes": [block()]},
    {"number": 1301, "rtl": "build/metal/src/rtl", "file": "spw_axi_wr.v",
     "old": "assign err_stray = b_fire_q & count_zero & ~cold;", "new": "assign err_stray = b_fire_q & count_zero;",
     "what": "release 1.3, by hand: '~cold' dropped from the stray term of u_axi_wr (err_stray)",
     # A cold reset also asserts the core reset that clears ERROR.AXI_STRAY, so the term is taken to
     # be redundant at the ports; that holds only for the block from its reset pins.
     # The unit alone differs at err_stray in the first cycle of a cold reset; the block without hints
     # ends undecided; with them it is proved.
     "scopes": [unit("spw_axi_wr"), block(),
                dict(block(), name="block plover_spw, hints of 1301", hints=HINTS_1301, pair_all_but=[])]},
]

# For showing that the check fails: an observable mutation of the same line as 97.
DEMO = [
    {"number": 970, "file": "spw_mbist.v",
     "old": "bus_ce_q  <= run_q & issue_q;", "new": "bus_ce_q  <= run_q & 1'b1;",
     "what": "demo: u_mbist.issue_q stuck at 1 in 'run_q & issue_q' (observable)",
     "scopes": [unit("spw_mbist")]},
    {"number": 260, "file": "spw_transpose_read.v",
     "old": "wire last3   = ((op3 == OP_DATA) & dlast3) |", "new": "wire last3   = ((op3 == OP_MAP) & dlast3) |",
     "what": "demo: OP_DATA read as OP_MAP in u_transpose.u_read.last3 (observable), under the hints of 26",
     "scopes": [dict(wrapper([("spw_transpose_read", "u_read"), ("spw_row_asm", "u_row_asm")],
                             hidden=["rw_last", "rw_flush"]),
                     hints=HINTS_26, pair_all_but=SKID_BITS_26, ungate=True)]},
    {"number": 13010, "rtl": "build/metal/src/rtl", "file": "spw_axi_wr.v",
     "old": "assign err_stray = b_fire_q & count_zero & ~cold;", "new": "assign err_stray = b_fire_q & ~cold;",
     "what": "demo: 'count_zero' dropped from the same stray term as 1301 (observable), under the hints of 1301",
     # The unit alone shows the difference at err_stray within a few cycles. At the block it reaches a
     # port only through a ring read of ERROR, deeper than the prover searches, so the hinted block
     # check is expected to end undecided there rather than find the trace; it must not pass.
     "scopes": [unit("spw_axi_wr"),
                dict(block(), name="block plover_spw, hints of 1301", hints=HINTS_1301, pair_all_but=[])]},
]


# WRAPPER

PORT_RE = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def module_ports(path, module):
    text = pathlib.Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % module, text, re.M)
    if not start:
        raise RuntimeError("module %s not found in %s" % (module, path))
    header = text[start.end():text.index(");", start.end())]
    ports = []
    for line in header.splitlines():
        m = PORT_RE.match(line)
        if m:
            ports.append((m.group(1), m.group(2) or "", m.group(3)))
    return ports


def module_file(module):
    for path in sorted(RTL.glob("*.v")):
        if re.search(r"^module\s+%s\b" % module, path.read_text(), re.M):
            return path
    raise RuntimeError("no file of rtl/ holds module %s" % module)


def write_wrapper(scope, path):
    nets = {}  # name -> [range, driven inside, read inside]
    insts = []
    for module, inst in scope["units"]:
        conns = []
        for direction, rng, name in module_ports(module_file(module), module):
            if name == "clk":
                conns.append((name, "clk_%s" % inst))
                continue
            if name == "clk_free":
                conns.append((name, "clk_core"))
                continue
            if name in ("rst", "scan_en"):
                conns.append((name, name))
                continue
            entry = nets.setdefault(name, [rng, False, False])
            if entry[0] != rng:
                raise RuntimeError("port %s has two widths in the scope" % name)
            if direction == "output":
                if entry[1]:
                    raise RuntimeError("port %s is driven twice in the scope" % name)
                entry[1] = True
            else:
                entry[2] = True
            conns.append((name, name))
        insts.append((module, inst, conns))
    ports = ["  input  wire clk_core", "  input  wire rst", "  input  wire scan_en"]
    ports += ["  input  wire %s_en" % inst for _, inst in scope["units"]]
    body = []
    for name, (rng, driven, _) in nets.items():
        if not driven:
            ports.append("  input  wire %s %s" % (rng, name))
        elif name in scope["hidden"]:
            body.append("  wire %s %s;" % (rng, name))
        else:
            ports.append("  output wire %s %s" % (rng, name))
    for name in scope["hidden"]:
        if name not in nets or not nets[name][1]:
            raise RuntimeError("hidden net %s is no output of the scope" % name)
    lines = ["// Written by tools/mutant_proofs.py: units wired as in plover_spw, other inputs free.",
             "module %s (" % WRAPPER_TOP, ",\n".join(ports), ");"]
    lines += body
    for _, inst in scope["units"]:
        lines.append("  wire clk_%s;" % inst)
        lines.append("  spw_clock_gate u_cg_%s (.clk(clk_core), .en(%s_en | rst), .test_en(scan_en), .gclk(clk_%s));"
                     % (inst, inst, inst))
    for module, inst, conns in insts:
        lines.append("  %s %s (" % (module, inst))
        lines.append(",\n".join("    .%s(%s)" % c for c in conns))
        lines.append("  );")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# CLOCK GATES AS ENABLES

def ungate(text):
    """Reads each kit clock gate of a netlist of Yosys's gate cells as an enable:
    a $_DFF_P_ behind one or more ICGx1_ASAP7_75t_R becomes a $_DFFE_PP_ on the
    root clock, enabled by the AND over the gates of (ENA | SE), and the gates go.
    Done alike to both designs, and checked by eqcheck under clock_gates: as_enables."""
    # single-bit aliases
    alias = {}
    for m in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", text, re.M):
        alias[m.group(1).replace(" ", "")] = m.group(2).replace(" ", "")
    def res(n):
        n = n.replace(" ", "")
        seen = set()
        while n in alias and n not in seen:
            seen.add(n); n = alias[n]
        return n
    icg = {}
    icg_re = re.compile(r"^\s*ICGx1_ASAP7_75t_R\s+(\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for m in icg_re.finditer(text):
        pins = dict((p, v.strip() + " ") for p, v in re.findall(r"\.(\w+)\(([^()]*)\)", m.group(2)))
        icg[res(pins["GCLK"])] = (pins["CLK"], pins["ENA"], pins["SE"])
    extra = []
    count = [0]
    cache = {}
    def newnet():
        count[0] += 1
        return "\\ungate_n%d " % count[0]
    def enable_of(clk):
        c = res(clk)
        terms = []
        while c in icg:
            ck, ena, se = icg[c]
            terms.append((ena, se))
            c = res(ck)
        if not terms:
            return clk, None
        key = tuple(terms)
        if key not in cache:
            en = None
            for ena, se in terms:
                t = newnet(); extra.append((t, "  \\$_OR_  \\ungate_c%d  (.A(%s), .B(%s), .Y(%s));" % (count[0], ena, se, t)))
                if en is None:
                    en = t
                else:
                    a = newnet(); extra.append((a, "  \\$_AND_  \\ungate_c%d  (.A(%s), .B(%s), .Y(%s));" % (count[0], en, t, a)))
                    en = a
            cache[key] = (c, en)
        return cache[key]
    dff_re = re.compile(r"^(\s*)\\\$_DFF_P_\s+(\S+(?:\s*/\*.*?\*/)?)\s*\((.*?)\);", re.M | re.S)
    converted = [0]
    def fix(m):
        pins = dict((p, v.strip() + " ") for p, v in re.findall(r"\.(\w+)\(([^()]*)\)", m.group(3)))
        root, en = enable_of(pins["C"])
        if en is None:
            return m.group(0)
        converted[0] += 1
        return "%s\\$_DFFE_PP_ %s (.C(%s), .D(%s), .E(%s), .Q(%s));" % (m.group(1), m.group(2), root, pins["D"], en, pins["Q"])
    text = dff_re.sub(fix, text)
    text = icg_re.sub("", text)
    for net in re.findall(r"\.\w+\(([^()]*)\)", text):
        if res(net.strip()) in icg:
            raise RuntimeError("a clock gate output also reaches %s, which is no flip-flop" % net.strip())
    decl = "\n".join("  wire %s;" % n for n, _ in extra)
    cells = "\n".join(c for _, c in extra)
    head = text.index(");", text.index("module ")) + 2
    text = text[:head] + "\n" + decl + text[head:]
    i = text.rindex("endmodule")
    text = text[:i] + cells + "\n" + text[i:]
    return text, converted[0], len(icg)


# STEPS

def run(cmd, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def rtl_sources(rtl=RTL):
    """File names of the RTL list in the folder rtl; the list gives them from the repository root."""
    return [line.strip().rsplit("/", 1)[-1] for line in (rtl / "files.f").read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def make_reference(work, side, sources, top):
    out = "in/%s_ref.v" % side
    cmd = ["gatesyn", "ref", "--top", top] + [a for lib in LIBS for a in ("--lib", lib)]
    cmd += ["-o", out, "--findings", "in/%s.findings" % side] + sources
    if run(cmd, work, work / ("%s_ref.log" % side)) != 0:
        raise RuntimeError("gatesyn ref of the %s failed: see %s" % (side, work / ("%s_ref.log" % side)))
    return out


def make_netlist(work, side, top):
    ref, net = "in/%s_ref.v" % side, "in/%s_net.v" % side
    script = ("read_verilog -icells %s; hierarchy -top %s; techmap; setundef -zero; opt_clean; "
              "write_verilog -noexpr -noattr %s" % (ref, top, net))
    if run(["yosys", "-q", "-p", script], work, work / ("%s_net.log" % side)) != 0:
        raise RuntimeError("yosys mapping of the %s failed: see %s" % (side, work / ("%s_net.log" % side)))
    return net


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % i for i in items)


def mapping(values):
    return "{%s}" % ", ".join("%s: %d" % kv for kv in values.items())


def write_job(work, name, golden, candidate, scope, threads, coarse, hints=None):
    job = [
        "input_paths:",
        "  - ['%s', 'in/golden_ref.v.boxes']" % golden,
        "  - ['%s', 'in/golden_ref.v.boxes']" % candidate,
        "verilog_design1_top: '%s'" % scope["top"],
        "verilog_design2_top: '%s'" % scope["top"],
        "liberty_files: %s" % quoted(LIBS),
        "mode: reset",
    ]
    if coarse:
        job.append("coarse_cells: true")
    job += [
        "fine_cells: both",
        "golden_x: free",
        "clock: %s" % quoted(scope["clocks"]),
        "reset: %s" % mapping(scope["reset"]),
        "reset_cycles: %d" % scope["reset_cycles"],
        "constants: %s" % mapping(scope["constants"]),
    ]
    if scope.get("control_rule_off"):
        job.append("control_rule: off")
    if scope.get("settle_on"):
        job.append("settle_on: %s" % scope["settle_on"])
    if hints:
        job.append("hints: ['%s']" % hints)
    job += [
        "budget_wall_s: %d" % scope["budget"],
        "threads: %d" % threads,
        "report_json: %s.json" % name,
        "log_file: %s.log" % name,
        "trace_vcd: %s.vcd" % name,
    ]
    path = work / ("%s.yaml" % name)
    path.write_text("\n".join(job) + "\n")
    return path


VERDICTS = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}


def eqcheck(work, name, golden, candidate, scope, threads, coarse, hints=None, log=None):
    job = write_job(work, name, golden, candidate, scope, threads, coarse, hints)
    start = time.time()
    code = run(["eqcheck", "--config", job.name], work, work / ("%s.out" % name))
    wall = time.time() - start
    verdict = VERDICTS.get(code, "ERROR (eqcheck exit %d)" % code)
    detail = ""
    report = work / ("%s.json" % name)
    if report.exists():
        try:
            data = json.loads(report.read_text())
            if code in (0, 1, 2) and data.get("exit_code") != code:
                verdict = "ERROR (report says exit %s)" % data.get("exit_code")
            if code == 0:
                detail = data.get("claim", "")
            elif code == 1:
                diffs = data.get("comparison", {}).get("differences", [])
                at = diffs[0]["golden"] if diffs else "?"
                frames = diffs[0].get("frames", "?") if diffs else "?"
                detail = "at %s after %s frames, trace %s" % (at, frames, work / ("%s.vcd" % name))
            else:
                detail = data.get("why", "")
            if data.get("hints") and data.get("hints") != "none" and code != 0:
                detail += "; hints: %s" % data["hints"][:300]
        except (ValueError, KeyError) as error:
            verdict = "ERROR (report unreadable: %s)" % error
    if log is not None:
        log.append("%-14s %-15s %5.0f s  %s" % (name, verdict, wall, detail))
    return verdict, wall, detail


# PAIRING HINTS

def dff_cells(text):
    return re.findall(r"^\s*\\\$_DFFE?_[PN]{1,2}_\s+\\?(\S+)", text, re.M)


def pairing_hints(golden_text, mutant_text, skip=()):
    """One map line for each run of flip-flops that the two netlists share by name
    (they are written alike from the two references), but for those in skip."""
    a, b = dff_cells(golden_text), dff_cells(mutant_text)
    if sorted(a) != sorted(b):
        raise RuntimeError("the two netlists have other flip-flops: %s" % sorted(set(a) ^ set(b))[:5])
    for name in skip:
        if name not in a:
            raise RuntimeError("no flip-flop %s to leave out of the pairing" % name)
    groups = {}
    for name in a:
        if name in skip:
            continue
        m = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (m.group(1), int(m.group(2))) if m else (name, None)
        groups.setdefault(base, []).append(bit)
    lines = []
    for base in sorted(groups):
        bits = groups[base]
        runs = [None]
        if bits != [None]:
            bits = sorted(bits)
            runs, first, last = [], bits[0], bits[0]
            for bit in bits[1:] + [None]:
                if bit is not None and bit == last + 1:
                    last = bit
                    continue
                runs.append((last, first))
                if bit is not None:
                    first = last = bit
        for run_ in runs:
            sel = "" if run_ is None else ("[%d:%d]" % run_ if run_[0] != run_[1] else "[%d]" % run_[0])
            n = len(lines) // 3 + 1
            lines += ["word pa%d = A:@q:%s%s" % (n, base, sel), "word pb%d = B:@q:%s%s" % (n, base, sel),
                      "map pb%d = pa%d" % (n, n)]
    return "\n".join(lines) + "\n"


def prove(mutant, scope, base, threads, index, log):
    work = base / ("m%d" % mutant["number"]) / ("%d_%s" % (index, scope["kind"]))
    if work.exists():
        shutil.rmtree(work)
    (work / "in" / "golden").mkdir(parents=True)
    (work / "in" / "mutant").mkdir(parents=True)
    # A mutant of a later release names the folder of its patched sources (make metal-sources).
    rtl = REPO / mutant.get("rtl", "rtl")
    if not (rtl / "files.f").exists():
        raise RuntimeError("no RTL list in %s" % rtl)
    sources = rtl_sources(rtl)
    for name in sources:
        shutil.copy(rtl / name, work / "in" / "golden" / name)
        shutil.copy(rtl / name, work / "in" / "mutant" / name)
    target = work / "in" / "mutant" / mutant["file"]
    text = target.read_text()
    if text.count(mutant["old"]) != 1:
        raise RuntimeError("the text to mutate occurs %d times in %s/%s" % (text.count(mutant["old"]), rtl, mutant["file"]))
    target.write_text(text.replace(mutant["old"], mutant["new"]))
    extra = []
    if scope["kind"] == "wrapper":
        write_wrapper(scope, work / "in" / "scope.v")
        extra = ["in/scope.v"]
    top = scope["top"]
    if scope["kind"] == "unit":
        # scan_en is held only where the unit has it.
        names = {name for _, _, name in module_ports(module_file(top), top)}
        scope = dict(scope, constants={k: v for k, v in scope["constants"].items() if k in names})
    make_reference(work, "golden", ["in/golden/%s" % n for n in sources] + extra, top)
    make_reference(work, "mutant", ["in/mutant/%s" % n for n in sources] + extra, top)
    make_netlist(work, "golden", top)
    make_netlist(work, "mutant", top)

    def step(name, golden, candidate, coarse, hints=None):
        verdict, _, detail = eqcheck(work, name, golden, candidate, scope, threads, coarse, hints, log)
        return verdict, detail

    # Each reference against its gate-cell copy: the copy changes nothing, its x set to 0 included.
    for side in ("golden", "mutant"):
        verdict, detail = step("map_%s" % side, "in/%s_ref.v" % side, "in/%s_net.v" % side, True)
        if verdict != "EQUIVALENT":
            return "ERROR (check of the %s's gate-cell copy: %s %s)" % (side, verdict, detail), work
    if scope.get("ungate"):
        # Clock gates read as enables, in both designs alike; eqcheck checks each reading.
        for side in ("golden", "mutant"):
            converted, flops, gates = ungate((work / "in" / ("%s_net.v" % side)).read_text())
            (work / "in" / ("%s_en.v" % side)).write_text(converted)
            verdict, detail = step("enables_%s" % side, "in/%s_en.v" % side, "in/%s_net.v" % side, False)
            if verdict != "EQUIVALENT":
                return "ERROR (check of the %s's enable reading: %s %s)" % (side, verdict, detail), work
        pair = ("in/golden_en.v", "in/mutant_en.v", "in/mutant_en.v", "in/golden_en.v", False, False)
    elif scope.get("hints"):
        # Hints name flip-flops and nets of the gate-cell copies, which were proved equal to their
        # references above, so the two copies are compared.
        pair = ("in/golden_net.v", "in/mutant_net.v", "in/mutant_net.v", "in/golden_net.v", False, False)
    else:
        pair = ("in/golden_ref.v", "in/mutant_net.v", "in/mutant_ref.v", "in/golden_net.v", True, True)
    hints = None
    if scope.get("hints"):
        text = scope["hints"]
        if scope.get("pair_all_but") is not None:
            text += pairing_hints((work / pair[0]).read_text(), (work / pair[1]).read_text(), scope["pair_all_but"])
        (work / "in" / "hints.lec").write_text(text)
        hints = "in/hints.lec"
    # The mutant as candidate, then the golden as candidate: each run of one is a run of the other.
    verdict, detail = step("proof", pair[0], pair[1], pair[4], hints)
    if verdict == "EQUIVALENT":
        verdict, detail = step("proof_back", pair[2], pair[3], pair[5], hints)
        if verdict == "UNDECIDED":
            verdict = "UNDECIDED (one way only: the golden as candidate was not decided)"
    if verdict == "NOT EQUIVALENT":
        verdict = "NOT EQUIVALENT " + detail
    elif verdict == "UNDECIDED":
        verdict = "UNDECIDED: " + detail
    return verdict, work


def main():
    parser = argparse.ArgumentParser(description="Equivalence of the surviving mutants with the RTL, by eqcheck, "
                                     "in both directions from reset.")
    parser.add_argument("work", help="a real folder (no symbolic link on its path) that the script may fill")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", default="", help="mutant numbers, comma separated")
    parser.add_argument("--all-scopes", action="store_true",
                        help="also run the narrower scopes that are shown not to be enough")
    parser.add_argument("--verbose", action="store_true", help="print each eqcheck run")
    parser.add_argument("--demo", action="store_true",
                        help="run only an observable mutation, to show that the check finds a difference")
    args = parser.parse_args()

    base = pathlib.Path(args.work)
    base.mkdir(parents=True, exist_ok=True)
    if base.resolve() != base.absolute():
        sys.exit("mutant_proofs: %s has a symbolic link on its path, which eqcheck refuses" % base)
    base = base.resolve()
    try:
        base.relative_to(REPO.resolve())
        sys.exit("mutant_proofs: the work folder lies inside the repository")
    except ValueError:
        pass
    mutants = DEMO if args.demo else MUTANTS
    if args.only:
        wanted = {int(n) for n in args.only.split(",")}
        mutants = [m for m in mutants if m["number"] in wanted]

    failed = 0
    for mutant in mutants:
        scopes = list(enumerate(mutant["scopes"]))
        if not args.all_scopes:
            scopes = scopes[-1:]
        for index, scope in scopes:
            final = index == len(mutant["scopes"]) - 1
            start = time.time()
            log = []
            try:
                verdict, work = prove(mutant, scope, base, args.threads, index, log)
            except (RuntimeError, OSError) as error:
                verdict, work = "ERROR (%s)" % error, None
            wall = time.time() - start
            if args.verbose:
                for line in log:
                    print("        " + line)
            ok = verdict.startswith("EQUIVALENT") or verdict.startswith("NOT EQUIVALENT")
            note = "" if final else "  (narrower scope, not the verdict)"
            print("%4d  %-38s %s  [%.0f s]%s" % (mutant["number"], scope["name"], verdict, wall, note), flush=True)
            if final and not ok:
                failed += 1
    print("%d mutants, %d ended without an answer" % (len(mutants), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
