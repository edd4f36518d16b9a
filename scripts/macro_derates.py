#!/usr/bin/env python3
"""Derive the SRAM macros' timing derates at the slow and fast sign-off corners.

The macros have a typical Liberty view only (TT, 1.80 V, 25 C). Their derate at a corner is taken as

    derate = compiler's process ratio  x  standard cells' voltage-and-temperature ratio

- process ratio: the SRAM compiler's views of its 32x256 macro at SS and FF against TT, all at 1.80 V, 25 C;
- voltage-and-temperature ratio: the kit's sky130_fd_sc_hd cells, process held, built from pairs of
  corners that share a process (temperature and voltage steps, scaled log-linearly to the wanted span).

Slow (ss_100C_1v60): delay(100 C, 1.60 V) / delay(25 C, 1.80 V). Fast (ff_n40C_1v95): delay(-40 C, 1.95 V) /
delay(25 C, 1.80 V). The Liberty files are read from $PDK_ROOT at run time; nothing is copied.

Usage: python3 scripts/macro_derates.py [--pdk-root DIR]
Ends with 'macro_derate slow D' and 'macro_derate fast D'. Exits non-zero on a missing file, pin or table.
"""

import argparse
import math
import os
import re
import statistics
import sys

SRAM_CELL = "sram_1rw1r_32_256_8_sky130"
SRAM_VIEWS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]
PROJECT_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Cells that the design instantiates (build/final/cocoa_exc.v). It has no plain dfxtp or dlclkp: the scan
# flops sdfxtp/sdfrtp and the scan clock gate sdlclkp stand for them. Flops and gates: clock arcs only.
CELLS = ["inv_1", "inv_2", "inv_4", "buf_1", "buf_2", "buf_4", "clkbuf_4", "clkbuf_8", "clkbuf_16",
         "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "xnor2_1", "mux2_1",
         "sdfxtp_1", "sdfrtp_1", "sdlclkp_2", "sdlclkp_4"]
SLEW, LOAD = 0.20, 0.010          # ns, pF: the mid-table point
BOX = [(0.10, 0.005), (0.10, 0.020), (0.30, 0.005), (0.30, 0.020)]   # sensitivity of the result to the point

CORNERS = ["tt_025C_1v80", "tt_100C_1v80", "ss_100C_1v60", "ss_100C_1v40", "ss_n40C_1v60", "ss_n40C_1v76",
           "ff_n40C_1v95", "ff_n40C_1v76", "ff_100C_1v95", "ff_100C_1v65"]


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------- Liberty parsing

class Group:
    def __init__(self, kind, args, attrs, groups):
        self.kind, self.args, self.attrs, self.groups = kind, args, attrs, groups

    def name(self):
        return self.args[0] if self.args else ""

    def sub(self, kind):
        return [g for g in self.groups if g.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)          # line continuations
    return TOKEN.findall(text)


def unquote(tok):
    return tok[1:-1] if tok.startswith('"') else tok


def parse_body(toks, i, where, top=False):
    """Parse statements from toks[i] up to the closing brace (or the end, at top level)."""
    attrs, groups = {}, []
    while True:
        if i >= len(toks):
            if top:
                return attrs, groups, i
            raise LibertyError(f"{where}: unexpected end of text (unbalanced braces)")
        tok = toks[i]
        if tok == "}":
            if top:
                raise LibertyError(f"{where}: unexpected '}}'")
            return attrs, groups, i + 1
        if tok == ";":
            i += 1
            continue
        nxt = toks[i + 1] if i + 1 < len(toks) else None
        if nxt == ":":                                   # simple attribute
            if i + 2 >= len(toks):
                raise LibertyError(f"{where}: attribute {tok} has no value")
            attrs[tok] = unquote(toks[i + 2])
            i += 3
        elif nxt == "(":                                 # group or complex attribute
            try:
                j = toks.index(")", i + 2)
            except ValueError:
                raise LibertyError(f"{where}: unclosed '(' after {tok}") from None
            args, piece = [], []
            for t in toks[i + 2:j] + [","]:              # pin(dout0[31:0]) comes as three tokens
                if t == ",":
                    args += ["".join(unquote(p) for p in piece)] if piece else []
                    piece = []
                else:
                    piece.append(t)
            i = j + 1
            if i < len(toks) and toks[i] == "{":
                sub_attrs, sub_groups, i = parse_body(toks, i + 1, where)
                groups.append(Group(tok, args, sub_attrs, sub_groups))
            else:
                attrs[tok] = args
        else:
            raise LibertyError(f"{where}: unexpected {nxt!r} after {tok!r}")


def parse_text(text, where):
    attrs, groups, _ = parse_body(tokenize(text), 0, where, top=True)
    return Group("", [], attrs, groups)


def read_file(path):
    if not os.path.isfile(path):
        raise LibertyError(f"missing file: {path}")
    with open(path, encoding="utf-8", errors="replace") as f:
        return f.read()


class CellLibrary:
    """A large Liberty file: only its header and the cells asked for are parsed."""

    CELL_START = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    BRACE = re.compile(r"[{}]")

    def __init__(self, path):
        self.path = path
        self.text = read_file(path)
        first = self.CELL_START.search(self.text)
        if not first:
            raise LibertyError(f"{path}: no cell found")
        self.cells = {m.group(1): m.end() for m in self.CELL_START.finditer(self.text)}
        head = self.text[:first.start()]
        head = head[head.index("{") + 1:] if "{" in head else head     # inside library (...) {
        self.header = parse_text(head, path)
        self.templates = {g.name(): g for g in self.header.sub("lu_table_template")}
        conds = self.header.sub("operating_conditions")
        if not conds:
            raise LibertyError(f"{path}: no operating_conditions")
        self.voltage = float(conds[0].attrs["voltage"])
        self.temperature = float(conds[0].attrs["temperature"])

    def cell(self, name):
        if name not in self.cells:
            raise LibertyError(f"{self.path}: missing cell {name}")
        start, depth = self.cells[name], 1
        for m in self.BRACE.finditer(self.text, start):
            depth += 1 if m.group() == "{" else -1
            if depth == 0:
                end = m.start()
                break
        else:
            raise LibertyError(f"{self.path}: cell {name} is not closed")
        body = parse_text(self.text[start:end], f"{self.path}:{name}")
        return Group("cell", [name], body.attrs, body.groups)


# ---------------------------------------------------------------- tables

def floats(s, where):
    try:
        return [float(x) for x in s.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: unparsed numbers {s[:40]!r}") from None


def read_table(group, templates, where):
    """(index_1, index_2, rows, variable_1) of an NLDM table; a scalar table is 1x1."""
    tmpl = templates.get(group.name())
    def index(n):
        src = group.attrs.get(f"index_{n}") or (tmpl.attrs.get(f"index_{n}") if tmpl else None)
        return floats(src[0], where) if src else [0.0]
    if "values" not in group.attrs:
        raise LibertyError(f"{where}: table {group.kind} has no values")
    idx1, idx2 = index(1), index(2)
    rows = [floats(r, where) for r in group.attrs["values"]]
    if len(rows) == 1 and len(idx1) > 1 and len(rows[0]) == len(idx1) * len(idx2):
        rows = [rows[0][k * len(idx2):(k + 1) * len(idx2)] for k in range(len(idx1))]
    if len(rows) != len(idx1) or any(len(r) != len(idx2) for r in rows):
        raise LibertyError(f"{where}: unparsed table {group.kind}: rows of {[len(r) for r in rows]} values, "
                           f"index {len(idx1)}x{len(idx2)}")
    var1 = tmpl.attrs.get("variable_1", "") if tmpl else ""
    return idx1, idx2, rows, var1


def interp1(xs, x):
    """Segment k and weight t for linear inter/extrapolation along xs."""
    if len(xs) == 1:
        return 0, 0.0
    k = max(0, min(len(xs) - 2, sum(1 for v in xs if v <= x) - 1))
    return k, (x - xs[k]) / (xs[k + 1] - xs[k])


def lookup(table, slew, load):
    idx1, idx2, rows, var1 = table
    a, b = (load, slew) if var1 == "total_output_net_capacitance" else (slew, load)
    i, u = interp1(idx1, a)
    j, v = interp1(idx2, b)
    at = lambda p, q: rows[min(p, len(idx1) - 1)][min(q, len(idx2) - 1)]
    return ((1 - u) * (1 - v) * at(i, j) + u * (1 - v) * at(i + 1, j)
            + (1 - u) * v * at(i, j + 1) + u * v * at(i + 1, j + 1))


# ---------------------------------------------------------------- SRAM compiler views

def sram_tables(lib, cell_name, path):
    """{(kind, pin, related, table): values} for clk->dout delays and setup/hold constraints."""
    cells = [g for g in lib.sub("library")[0].sub("cell") if g.name() == cell_name] if lib.sub("library") else []
    if not cells:
        raise LibertyError(f"{path}: missing cell {cell_name}")
    templates = {g.name(): g for g in lib.sub("library")[0].sub("lu_table_template")}
    found = {}
    def pins(group):
        for g in group.groups:
            if g.kind == "pin":
                yield g
            elif g.kind == "bus":
                yield from pins(g)
    for pin in pins(cells[0]):
        for t in pin.sub("timing"):
            ttype, rel = t.attrs.get("timing_type", "combinational"), t.attrs.get("related_pin", "")
            kind = "setup" if ttype.startswith("setup") else "hold" if ttype.startswith("hold") else \
                "dout" if ttype in ("rising_edge", "falling_edge") else None
            if not kind:
                continue
            names = ("cell_rise", "cell_fall") if kind == "dout" else ("rise_constraint", "fall_constraint")
            for tg in t.groups:
                if tg.kind in names:
                    found[(kind, pin.name(), rel, tg.kind)] = read_table(tg, templates, f"{path}:{pin.name()}")[2]
    for kind in ("dout", "setup", "hold"):
        if not any(k[0] == kind for k in found):
            raise LibertyError(f"{path}: no {kind} table in {cell_name}")
    return found


def stats(xs):
    return min(xs), statistics.fmean(xs), max(xs)


def sram_ratios(ref, view, path):
    """{kind: (min, mean, max)} of view/ref over every table point."""
    out = {}
    for kind in ("dout", "setup", "hold"):
        ratios = []
        for key, rows in ref.items():
            if key[0] != kind:
                continue
            if key not in view:
                raise LibertyError(f"{path}: missing pin or table {key[1]} {key[3]} (related {key[2]})")
            for r0, r1 in zip(rows, view[key]):
                if len(r0) != len(r1):
                    raise LibertyError(f"{path}: table {key[1]} {key[3]} differs in size from the typical view")
                ratios += [b / a for a, b in zip(r0, r1) if a != 0]
        if not ratios:
            raise LibertyError(f"{path}: no non-zero {kind} points")
        out[kind] = stats(ratios)
    return out


# ---------------------------------------------------------------- standard cells

def cell_arcs(lib, name):
    """{arc key: NLDM table} for the cell's delay arcs (clock arcs only when the cell has a clock pin)."""
    cell = lib.cell(f"sky130_fd_sc_hd__{name}")
    pins = cell.sub("pin")
    clocks = {p.name() for p in pins if p.attrs.get("clock") == "true"}
    arcs = {}
    for pin in pins:
        for t in pin.sub("timing"):
            rel = t.attrs.get("related_pin", "")
            if clocks and rel not in clocks:
                continue
            for tg in t.groups:
                if tg.kind in ("cell_rise", "cell_fall"):
                    key = (pin.name(), rel, t.attrs.get("timing_type", ""), t.attrs.get("when", ""), tg.kind)
                    arcs[key] = read_table(tg, lib.templates, f"{lib.path}:{name}/{pin.name()}")
    if not arcs:
        raise LibertyError(f"{lib.path}: cell {name} has no delay table")
    return arcs


def cell_delay(arcs, slew, load):
    return sum(lookup(tbl, slew, load) for tbl in arcs.values())


class Ratio:
    """A factor per cell: (d(num)/d(den)) ** exponent, evaluated at one table point."""

    def __init__(self, label, num, den, exponent=1.0):
        self.label, self.num, self.den, self.exponent = label, num, den, exponent

    def per_cell(self, arcs, slew=SLEW, load=LOAD):
        return {c: (cell_delay(arcs[self.num][c], slew, load) / cell_delay(arcs[self.den][c], slew, load))
                ** self.exponent for c in CELLS}


def product(factors, arcs, slew=SLEW, load=LOAD):
    out = {c: 1.0 for c in CELLS}
    for f in factors:
        for c, v in f.per_cell(arcs, slew, load).items():
            out[c] *= v
    return out


def fmt(triple):
    return "  ".join(f"{x:6.3f}" for x in triple)


# ---------------------------------------------------------------- main

def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    opts = ap.parse_args()
    if not opts.pdk_root:
        raise LibertyError("PDK_ROOT is not set (or give --pdk-root)")
    sram_dir = os.path.join(opts.pdk_root, "sky130A/libs.ref/sky130_sram_macros/lib")
    cell_dir = os.path.join(opts.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")

    # 1. Compiler's views of its 32x256 macro against TT_1p8V_25C
    print("== 1. SRAM compiler: views of the 32x256 macro against TT_1p8V_25C (ratio over table points) ==")
    tables = {}
    for view in SRAM_VIEWS:
        path = os.path.join(sram_dir, f"sram_1rw1r_32_256_8_sky130_{view}.lib")
        tables[view] = (sram_tables(parse_text(read_file(path), path), SRAM_CELL, path), path)
    ref = tables["TT_1p8V_25C"][0]
    print(f"{'view':<14} {'use':<12} {'clk->dout min  mean   max':<27} {'setup min  mean   max':<24} "
          f"{'hold min  mean   max'}")
    use = {"SS_1p8V_25C": "process", "FF_1p8V_25C": "process", "TT_1p7V_25C": "cross-check",
           "TT_1p9V_25C": "cross-check", "TT_1p8V_0C": "cross-check", "TT_1p8V_100C": "not used"}
    sram = {}
    for view in SRAM_VIEWS[1:]:
        sram[view] = sram_ratios(ref, *tables[view])
        r = sram[view]
        print(f"{view:<14} {use[view]:<12} {fmt(r['dout']):<27} {fmt(r['setup']):<24} {fmt(r['hold'])}")
    print("Setup and hold ratios of 1.000 mean the compiler writes the same constraints at every corner: "
          "they carry no corner information.")

    print("\nProject macros, typical view (ns, mean over table points):")
    for macro in PROJECT_MACROS:
        path = os.path.join(sram_dir, f"{macro}_TT_1p8V_25C.lib")
        t = sram_tables(parse_text(read_file(path), path), macro, path)
        mean = {k: statistics.fmean(v for key, rows in t.items() if key[0] == k for row in rows for v in row)
                for k in ("dout", "setup", "hold")}
        print(f"  {macro:<36} clk->dout {mean['dout']:.3f}  setup {mean['setup']:.3f}  hold {mean['hold']:.3f}")

    # 2. Cells' voltage and temperature ratios, process held
    libs = {}
    for corner in CORNERS:
        lib = CellLibrary(os.path.join(cell_dir, f"sky130_fd_sc_hd__{corner}.lib"))
        m = re.match(r"\w\w_(n?)(\d+)C_(\d)v(\d\d)", corner)
        want_t = (-1 if m.group(1) else 1) * float(m.group(2))
        want_v = float(f"{m.group(3)}.{m.group(4)}")
        if abs(lib.voltage - want_v) > 1e-6 or abs(lib.temperature - want_t) > 1e-6:
            raise LibertyError(f"{lib.path}: operating conditions {lib.voltage} V {lib.temperature} C, "
                               f"not {want_v} V {want_t} C")
        libs[corner] = lib
    arcs = {corner: {c: cell_arcs(libs[corner], c) for c in CELLS} for corner in CORNERS}
    for corner in CORNERS:
        for c in CELLS:
            if arcs[corner][c].keys() != arcs["tt_025C_1v80"][c].keys():
                raise LibertyError(f"{libs[corner].path}: cell {c} has other delay arcs than at tt_025C_1v80")

    print(f"\n== 2. Standard cells: voltage and temperature, process held ==")
    print(f"{len(CELLS)} cells: {' '.join(CELLS)}")
    print(f"Point: input slew {SLEW} ns, load {LOAD * 1000:g} fF; per cell the sum of its delay arcs "
          "(cell_rise + cell_fall), bilinear in the NLDM tables. Columns: min, mean, max over the cells.")

    def show(label, values, note=""):
        print(f"  {label:<58} {fmt(stats(list(values.values())))}  {note}")

    # Slow: T at 1.80 V (25 -> 100 C), then V at 100 C (1.80 -> 1.60 V); or V first, T at 1.60 V.
    slow_t = [Ratio("T tt_100C_1v80 / tt_025C_1v80 (75 C, direct)", "tt_100C_1v80", "tt_025C_1v80"),
              Ratio("T (ss_100C_1v60 / ss_n40C_1v60)^(75/140)", "ss_100C_1v60", "ss_n40C_1v60", 75 / 140)]
    slow_v = [Ratio("V (ss_100C_1v40 / ss_100C_1v60)^(0.20/0.20)", "ss_100C_1v40", "ss_100C_1v60", 0.20 / 0.20),
              Ratio("V (ss_n40C_1v60 / ss_n40C_1v76)^(0.20/0.16)", "ss_n40C_1v60", "ss_n40C_1v76", 0.20 / 0.16),
              Ratio("V (ff_n40C_1v76 / ff_n40C_1v95)^(0.20/0.19)", "ff_n40C_1v76", "ff_n40C_1v95", 0.20 / 0.19),
              Ratio("V (ff_100C_1v65 / ff_100C_1v95)^(0.20/0.30)", "ff_100C_1v65", "ff_100C_1v95", 0.20 / 0.30)]
    # Fast: T 25 -> -40 C, then V 1.80 -> 1.95 V.
    fast_t = [Ratio("T (ff_n40C_1v95 / ff_100C_1v95)^(65/140)", "ff_n40C_1v95", "ff_100C_1v95", 65 / 140),
              Ratio("T (ss_n40C_1v60 / ss_100C_1v60)^(65/140)", "ss_n40C_1v60", "ss_100C_1v60", 65 / 140),
              Ratio("T (tt_025C_1v80 / tt_100C_1v80)^(65/75), extrapolated", "tt_025C_1v80", "tt_100C_1v80", 65 / 75)]
    fast_v = [Ratio("V (ff_n40C_1v95 / ff_n40C_1v76)^(0.15/0.19)", "ff_n40C_1v95", "ff_n40C_1v76", 0.15 / 0.19),
              Ratio("V (ff_100C_1v95 / ff_100C_1v65)^(0.15/0.30)", "ff_100C_1v95", "ff_100C_1v65", 0.15 / 0.30),
              Ratio("V (ss_n40C_1v76 / ss_n40C_1v60)^(0.15/0.16)", "ss_n40C_1v76", "ss_n40C_1v60", 0.15 / 0.16),
              Ratio("V (ss_100C_1v60 / ss_100C_1v40)^(0.15/0.20)", "ss_100C_1v60", "ss_100C_1v40", 0.15 / 0.20)]

    print("\nSlow corner, factors (25 C -> 100 C, 1.80 V -> 1.60 V):")
    for f in slow_t + slow_v:
        show(f.label, f.per_cell(arcs))
    print("Slow corner, products T x V:")
    for t in slow_t:
        for v in slow_v:
            show(f"{t.num.split('_')[0]} T x {v.num} V", product([t, v], arcs),
                 "<- chosen" if (t, v) == (slow_t[0], slow_v[0]) else "")

    print("\nFast corner, factors (25 C -> -40 C, 1.80 V -> 1.95 V):")
    for f in fast_t + fast_v:
        show(f.label, f.per_cell(arcs))
    print("Fast corner, products T x V:")
    for t in fast_t:
        for v in fast_v:
            show(f"{t.num.split('_')[0]} T x {v.num} V", product([t, v], arcs),
                 "<- chosen" if (t, v) == (fast_t[0], fast_v[0]) else "")

    print("\nCross-check against the compiler's own views (per 0.1 V and per 25 C; cells mean):")
    per = lambda num, den, e: statistics.fmean(Ratio("", num, den, e).per_cell(arcs).values())
    print(f"  compiler TT_1p7V / TT_1p8V (-0.1 V)  {sram['TT_1p7V_25C']['dout'][1]:.3f}   cells: "
          f"ss_n40C 1v60/1v76 {per('ss_n40C_1v60', 'ss_n40C_1v76', 0.1 / 0.16):.3f}, "
          f"ff_n40C 1v76/1v95 {per('ff_n40C_1v76', 'ff_n40C_1v95', 0.1 / 0.19):.3f}, "
          f"ff_100C 1v65/1v95 {per('ff_100C_1v65', 'ff_100C_1v95', 0.1 / 0.30):.3f}, "
          f"ss_100C 1v40/1v60 {per('ss_100C_1v40', 'ss_100C_1v60', 0.1 / 0.20):.3f}")
    print(f"  compiler TT_1p9V / TT_1p8V (+0.1 V)  {sram['TT_1p9V_25C']['dout'][1]:.3f}   cells: "
          f"ff_n40C 1v95/1v76 {per('ff_n40C_1v95', 'ff_n40C_1v76', 0.1 / 0.19):.3f}, "
          f"ff_100C 1v95/1v65 {per('ff_100C_1v95', 'ff_100C_1v65', 0.1 / 0.30):.3f}")
    print(f"  compiler TT_1p8V_0C / 25C (-25 C)    {sram['TT_1p8V_0C']['dout'][1]:.3f}   cells: "
          f"tt 1v80 {per('tt_025C_1v80', 'tt_100C_1v80', 25 / 75):.3f}, "
          f"ff 1v95 {per('ff_n40C_1v95', 'ff_100C_1v95', 25 / 140):.3f}, "
          f"ss 1v60 {per('ss_n40C_1v60', 'ss_100C_1v60', 25 / 140):.3f}")
    print(f"  compiler TT_1p8V_100C / 25C (+75 C)  {sram['TT_1p8V_100C']['dout'][1]:.3f}   cells: "
          f"tt 1v80 {per('tt_100C_1v80', 'tt_025C_1v80', 1):.3f}")

    # The cells' own corners, process included: the part left over after V/T is the cells' process ratio.
    print("\nCells' whole corner against tt_025C_1v80 (process, voltage and temperature together):")
    for corner, chosen in (("ss_100C_1v60", [slow_t[0], slow_v[0]]), ("ff_n40C_1v95", [fast_t[0], fast_v[0]])):
        whole = Ratio("", corner, "tt_025C_1v80").per_cell(arcs)
        vt = product(chosen, arcs)
        show(f"{corner} / tt_025C_1v80", whole)
        show(f"  process left over: ({corner} / tt_025C_1v80) / chosen V/T", {c: whole[c] / vt[c] for c in CELLS})

    # 3. Choice.
    # Slow, the largest well-founded product: T from the TT pair at 1.80 V (measured, no scaling) x V from the SS
    # pair at 100 C, the corner's own process and temperature, ending at 1.60 V (the SS pair at -40 C, which spans
    # 1.60-1.76 V, agrees to 0.001). The FF pairs understate an SS device's slope; T at 1.60 V gives less.
    # Fast, the smallest well-founded product: T from the FF pair at 1.95 V x V from the FF pair at -40 C that spans
    # 1.76-1.95 V, both at the corner's own process, temperature and voltage. The SS pairs, smaller still, measure
    # the slope of slow devices at 1.40-1.76 V, twice the compiler's own above 1.80 V: not used for the fast corner.
    vt_ss = product([slow_t[0], slow_v[0]], arcs)
    vt_ff = product([fast_t[0], fast_v[0]], arcs)
    p_ss, p_ff = sram["SS_1p8V_25C"]["dout"][2], sram["FF_1p8V_25C"]["dout"][0]
    raw_ss = p_ss * statistics.fmean(vt_ss.values())
    raw_ff = p_ff * statistics.fmean(vt_ff.values())
    d_ss = math.ceil(raw_ss * 100 - 1e-9) / 100
    d_ff = math.floor(raw_ff * 100 + 1e-9) / 100

    print("\n== 3. Result ==")
    print(f"{'cell':<10} {'slow V/T':>9} {'fast V/T':>9}")
    for c in CELLS:
        print(f"{c:<10} {vt_ss[c]:9.3f} {vt_ff[c]:9.3f}")
    box_ss = [statistics.fmean(product([slow_t[0], slow_v[0]], arcs, s, l).values()) for s, l in BOX]
    box_ff = [statistics.fmean(product([fast_t[0], fast_v[0]], arcs, s, l).values()) for s, l in BOX]
    print(f"Mean V/T over the slew/load box {BOX}: slow {min(box_ss):.3f}..{max(box_ss):.3f}, "
          f"fast {min(box_ff):.3f}..{max(box_ff):.3f}")
    print(f"slow: process SS/TT {p_ss:.3f} (max) x V/T {statistics.fmean(vt_ss.values()):.3f} (mean) "
          f"= {raw_ss:.4f} -> {d_ss:.2f} (rounded up)")
    print(f"fast: process FF/TT {p_ff:.3f} (min) x V/T {statistics.fmean(vt_ff.values()):.3f} (mean) "
          f"= {raw_ff:.4f} -> {d_ff:.2f} (rounded down)")
    print(f"band (late = D x 1.10, early = D x 0.90): slow {d_ss * 1.10:.3f} / {d_ss * 0.90:.3f}, "
          f"typical 1.100 / 0.900, fast {d_ff * 1.10:.3f} / {d_ff * 0.90:.3f}")
    print(f"macro_derate slow {d_ss:.2f}")
    print(f"macro_derate fast {d_ff:.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as e:
        print(f"macro_derates: error: {e}", file=sys.stderr)
        sys.exit(2)
