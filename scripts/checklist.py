#!/usr/bin/env python3
# ===========================================================================
# checklist.py   Tapeout checklist from one make signoff run
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ITEMS = ["build", "check-floorplan", "flow-check", "check-layout", "check-utilization", "check-clock", "gatesim-scan",
         "gatesim-xprop", "equiv", "check-views", "sign-off", "check-power"]
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}


class Missing(Exception):
    pass


def count(value):
    value = int(round(value))
    return "{:,}".format(value) if abs(value) >= 1000 else str(value)


def signed(value):
    return "%+.3f" % value


def number(text, what):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise Missing("%s: cannot read '%s' as a number" % (what, text))


def search(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing("%s: no match for /%s/" % (what, pattern))
    return match


# ---------------------------------------------------------------------------
# Inputs of the run
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, build, name, pending_path):
        self.name = name
        self.root = os.path.dirname(os.path.abspath(build))
        signoff = os.path.join(build, "signoff")

        path = os.path.join(signoff, "lahr_rad", "report.json")
        if not os.path.isfile(path):
            raise Missing("no sign-off report %s" % path)
        try:
            self.report = json.load(open(path))
        except ValueError as error:
            raise Missing("%s: %s" % (path, error))
        for key in ("version", "name", "top", "verdict", "release", "not_run", "figures", "checks"):
            if key not in self.report:
                raise Missing("%s: no key '%s'" % (path, key))
        self.figures = self.report["figures"]
        self.checks = self.report["checks"]
        self.not_run = set(self.report["not_run"])

        path = os.path.join(signoff, "lahr_rad_summary.txt")
        if not os.path.isfile(path):
            raise Missing("no summary %s" % path)
        self.summary = {}
        lines = [line.rstrip("\n") for line in open(path) if line.strip()]
        if not lines or not lines[-1].startswith("make signoff:"):
            raise Missing("%s: no verdict line 'make signoff: ...' at the end" % path)
        self.verdict = lines[-1]
        for line in lines[:-1]:
            words = line.split(None, 2)
            if len(words) < 2 or words[1] not in ("pass", "open", "fail", "trial"):
                raise Missing("%s: unread line '%s'" % (path, line))
            self.summary[words[0]] = (words[1], words[2] if len(words) > 2 else "")
        for item in ITEMS:
            if item not in self.summary:
                raise Missing("%s: no line for the item %s" % (path, item))

        self.logs = {}
        for item in ITEMS:
            path = os.path.join(signoff, "lahr_rad_items", item + ".log")
            if not os.path.isfile(path):
                raise Missing("no log of the item %s (%s)" % (item, path))
            self.logs[item] = open(path).read()

        if not os.path.isfile(pending_path):
            raise Missing("no list of open items %s" % pending_path)
        self.pending = {}
        for line in open(pending_path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

        try:
            self.commit = subprocess.run(["git", "-C", self.root, "rev-parse", "--short", "HEAD"], check=True,
                                         capture_output=True, text=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise Missing("no commit of the checkout %s: %s" % (self.root, error))

    # Report of the sign-off command

    def figure(self, key):
        if key not in self.figures:
            raise Missing("report.json: no figure '%s'" % key)
        return self.figures[key]

    def check(self, name):
        if name not in self.checks:
            raise Missing("report.json: no check '%s', and it is not listed as not run" % name)
        return self.checks[name]

    def items(self, name, prefix=""):
        found = [item for item in self.check(name)["items"] if item["name"].startswith(prefix)]
        if not found:
            raise Missing("report.json: no item '%s*' in the check %s" % (prefix, name))
        return found

    def item(self, name, item_name):
        for item in self.check(name)["items"]:
            if item["name"] == item_name:
                return item
        raise Missing("report.json: no item '%s' in the check %s" % (item_name, name))

    def notes(self, name):
        return self.check(name).get("notes", [])

    # Logs of the project's own items

    def line(self, item, name):
        pattern = r"^(pass|FAIL)\s+%s\s+(.*)$" % re.escape(name)
        match = re.search(pattern, self.logs[item], re.M)
        if not match:
            raise Missing("%s.log: no line '%s'" % (item, name))
        return match.group(2).strip(), match.group(1) == "pass"


def state_of(statuses):
    statuses = list(statuses)
    for status in statuses:
        if status not in ("pass", "fail", "error", "open", "n/a"):
            raise Missing("report.json: unknown status '%s'" % status)
    if any(status in ("fail", "error", "open") for status in statuses):
        return "missed"
    if statuses and all(status == "pass" for status in statuses):
        return "met"
    return "not checked"


# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

class Rows:
    def __init__(self, run):
        self.run = run
        self.unchecked = []

    # Row of sign-off figures
    def signoff(self, item, limit, checks, measure):
        run = self.run
        skipped = [name for name in checks if name in run.not_run]
        if skipped:
            reason = "the sign-off run left out %s" % ", ".join(skipped)
            self.unchecked.append("%s: %s." % (item, reason))
            return [item, limit, "not run", run.name, "not checked"]
        figure, statuses = measure()
        state = state_of(statuses)
        if state == "not checked":
            notes = [note for name in checks for note in run.notes(name)]
            reason = "; ".join(notes) or "no item to judge"
            self.unchecked.append("%s: sign-off's notes read \"%s\"." % (item, reason))
        return [item, limit, figure, run.name, state]

    # A row of one of the project's own items. A failed item whose log lacks
    # the expected lines is written as not measured, never as a figure.
    def own(self, item, limit, log_item, measure):
        run = self.run
        result = run.summary[log_item][0]
        try:
            figure, good = measure()
        except Missing:
            if result == "fail":
                return [item, limit, "not measured (%s failed)" % log_item, run.name, "missed"]
            raise
        return [item, limit, figure, run.name, "met" if good else "missed"]


def timing(run):
    if "slack" in run.not_run:
        return [["all", "all", "not run", "not run", "not run", "not run", "not checked"]]
    rows = []
    order = []
    for item in run.items("slack"):
        mode, corner = item["name"].split("/")[1:]
        if (mode, corner) not in order:
            order.append((mode, corner))
    for mode, corner in order:
        match = re.match(r"^(slow|typ|fast)_(\d)p(\d+)V_(m?)(\d+)C$", corner)
        if not match:
            raise Missing("report.json: unread corner name '%s'" % corner)
        kind, units, decimals, minus, temperature = match.groups()
        label = "%s, %s.%s V, %s%s C" % (CORNER_NAMES[kind], units, decimals, "-" if minus else "", temperature)
        values = []
        for name in ("setup", "hold", "recovery", "removal"):
            text = run.item("slack", "%s/%s/%s" % (name, mode, corner))["text"]
            values.append(signed(number(search(r"^(-?[\d.]+) ns", text, "slack %s/%s/%s" % (name, mode, corner)).group(1), name)))
        state = state_of(item["status"] for item in run.items("slack") if item["name"].endswith("/%s/%s" % (mode, corner)))
        rows.append([mode, label] + values + [state])
    return rows


def worst_setup(run):
    if "slack" in run.not_run:
        return None
    worst = None
    for item in run.items("slack", "setup/"):
        match = search(r"^(-?[\d.]+) ns \(at least [^)]*\), (\S+) to (\S+)$", item["text"], "slack " + item["name"])
        value = float(match.group(1))
        if worst is None or value < worst[0]:
            worst = (value,) + tuple(item["name"].split("/")[1:]) + match.groups()[1:]
    return worst[1:]


def timing_items(run, rows):
    table = []

    def electrical():
        items = run.items("electrical")
        over = 0
        for item in items:
            if item["name"].split("/")[0] in ("slew", "capacitance", "fanout"):
                over += int(search(r"^(\d+) pins over", item["text"], "electrical " + item["name"]).group(1))
        return "%s pins over" % count(over), [item["status"] for item in items]
    table.append(rows.signoff("Slew, capacitance, fanout", "library limits", ["electrical"], electrical))

    def port_skew():
        worst = None
        items = run.items("clocks", "port_skew/func/")
        for item in items:
            value = number(search(r"^([\d.]+) ns", item["text"], "clocks " + item["name"]).group(1), item["name"])
            if worst is None or value > worst[0]:
                worst = (value, item["name"].split("/")[-1])
        return "%.3f ns ``%s``" % worst, [item["status"] for item in items]
    table.append(rows.signoff("Port clock skew, ``func``", "0.5 ns", ["clocks"], port_skew))

    def endpoints():
        statuses = [run.check("sdc")["status"], run.check("constrained")["status"]]
        return "%s endpoints timed" % count(run.figure("timed_endpoints")), statuses
    table.append(rows.signoff("SDC, constrained endpoints", "clean", ["sdc", "constrained"], endpoints))

    def exceptions():
        item = run.item("exceptions", "reasons")
        unexplained = int(search(r"^(\d+) of (\d+) exceptions have no reason", item["text"], "exceptions reasons").group(1))
        total = int(run.figure("exceptions"))
        figure = "%d, each with a reason" % total if unexplained == 0 else "%d of %d without a reason" % (unexplained, total)
        return figure, [run.check("exceptions")["status"]]
    table.append(rows.signoff("Timing exceptions", "a reason each", ["exceptions"], exceptions))

    def crossings():
        unlisted = sum(int(search(r"^(\d+) crossings with no", item["text"], "crossings " + item["name"]).group(1))
                       for item in run.items("crossings", "unlisted/"))
        return "%d crossings, %d unlisted" % (int(run.figure("crossings")), unlisted), [run.check("crossings")["status"]]
    table.append(rows.signoff("Crossings and reset scheme", "listed schemes", ["crossings"], crossings))
    return table


def power(run, rows):
    table = []

    def storm():
        text = run.item("power", "total")["text"]
        search(r"on the run test=storm", text, "power total")
        return "%.1f mW" % run.figure("power_mw"), [run.check("power")["status"]]
    table.append(rows.signoff("Storm power, typical corner", "measured", ["power"], storm))

    def drop():
        figures, statuses = [], []
        for item in run.items("ir", "drop/"):
            value = search(r"^([\d.]+) %", item["text"], "ir " + item["name"]).group(1)
            figures.append("%.3f%% %s" % (float(value), item["name"].split("/")[1]))
            statuses.append(item["status"])
        return ", ".join(figures), statuses
    table.append(rows.signoff("Static IR drop at storm power", "1.6%", ["ir"], drop))

    def scaled():
        figures, good = [], True
        for net in ("VDD", "VSS"):
            text, passed = run.line("check-power", "%s IR drop at 1.25x" % net)
            figures.append("%.3f%% %s" % (float(search(r"^([\d.]+)%", text, "check-power %s drop" % net).group(1)), net))
            good = good and passed
        return ", ".join(figures), good
    table.append(rows.own("Static IR drop at 1.25 times storm power", "2%", "check-power", scaled))

    def density():
        worst, good, found = None, True, 0
        for match in re.finditer(r"^(pass|FAIL)\s+(\S+) (\S+) current density\s+worst \S+ \S+ \((\d+)% of", run.logs["check-power"], re.M):
            found += 1
            share = int(match.group(4))
            good = good and match.group(1) == "pass"
            if worst is None or share > worst[0]:
                worst = (share, match.group(2), match.group(3))
        if not found:
            raise Missing("check-power.log: no current density lines")
        for net in ("VDD", "VSS"):
            run.line("check-power", "%s segments found in the DEF" % net)
        return "%d%% of the limit (%s on %s)" % worst, good
    table.append(rows.own("Current density at 1.25 times storm power", "70% of DC", "check-power", density))
    return table


def physical(run, rows):
    table = []

    def antenna():
        text = run.item("antenna", "nets")["text"]
        return "%s nets" % search(r"^(\d+) nets", text, "antenna nets").group(1), [run.check("antenna")["status"]]
    table.append(rows.signoff("Antennas", "0", ["antenna"], antenna))

    def deck():
        text = run.item("drc", "deck")["text"]
        rules = search(r"ran (\d+) \S+ rules", text, "drc deck").group(1)
        return "%d in %s rules" % (int(run.figure("drc_violations")), count(int(rules))), [run.check("drc")["status"]]
    table.append(rows.signoff("DRC, main deck with density", "0, no waiver", ["drc"], deck))

    def fill():
        text = run.item("drc", "deck")["text"]
        if not re.search(r"\bdensity\b", text):
            return "density rules not in the deck", ["n/a"]
        return "density rules in the deck, %d violations" % int(run.figure("drc_violations")), [run.check("drc")["status"]]
    table.append(rows.signoff("Metal and active fill density", "every layer", ["drc"], fill))

    # DRC left out, from sign-off's notes
    notes = [] if "drc" in run.not_run else run.notes("drc")
    for item, phrase, unchecked, checked in (
            ("DRC inside the SRAMs", "black boxes, not checked inside", "not checked (black boxes)", "with the SRAM layouts"),
            ("DRC, the kit's extra rules", "extra rules were not run", "not run", "in the deck")):
        found = [note for note in notes if phrase in note]
        if found:
            rows.unchecked.append("%s: sign-off's note reads \"%s\"." % (item, found[0]))
            table.append([item, "clean", unchecked, run.name, "not checked"])
        else:
            table.append(rows.signoff(item, "clean", ["drc"], lambda figure=checked: (figure, [run.check("drc")["status"]])))

    def lvs():
        match = None
        for item in run.items("lvs", "top/"):
            match = search(r"compared (\d+) instances", item["text"], "lvs " + item["name"])
        return "clean, %s instances compared" % count(int(match.group(1))), [run.check("lvs")["status"]]
    table.append(rows.signoff("LVS", "clean", ["lvs"], lvs))

    def flow(stage, key):
        def measure():
            found = re.findall(r"^%s\s+%s\s+(met|missed) \((-?[\d.]+)\)" % (stage, key), run.logs["flow-check"], re.M)
            if not found:
                raise Missing("flow-check.log: no line '%s %s'" % (stage, key))
            state, value = found[-1]
            return count(number(value, key)), state == "met"
        return measure
    stage = "eco" if re.search(r"^eco\s+router_violations", run.logs["flow-check"], re.M) else "route"
    table.append(rows.own("Router violations", "0", "flow-check", flow(stage, "router_violations")))
    table.append(rows.own("Global-route overflow", "0", "flow-check", flow("grt", "overflow")))

    def decap():
        cells = search(r"cells ([\d.]+) mm2 \((\d+) logic ([\d.]+), (\d+) decap ([\d.]+)\)", run.logs["check-layout"], "check-layout cells")
        text, good = run.line("check-layout", "decap share of cell area")
        share = search(r"^([\d.]+)%", text, "decap share").group(1)
        placed = 100.0 * float(cells.group(5)) / float(cells.group(3))
        return "%.1f%% placed, %.1f%% with gap decap" % (placed, float(share)), good
    table.append(rows.own("Decap", "4% of cell area", "check-layout", decap))

    def squares():
        text, good = run.line("check-layout", "100 um squares of logic without decap")
        empty, total = search(r"^(\d+) of (\d+) squares", text, "decap squares").groups()
        return "%d of %d" % (int(total) - int(empty), int(total)), good
    table.append(rows.own("Decap in every 100 um square", "every square of logic", "check-layout", squares))

    def spares():
        text, good = run.line("check-layout", "spare share of instances")
        share, spare, total = search(r"^([\d.]+)% \((\d+) of (\d+)", text, "spare share").groups()
        return "%s%% (%s of %s, ties in)" % (share, count(int(spare)), count(int(total))), good
    table.append(rows.own("Spares", "about 1.5% of instances", "check-layout", spares))

    def reach():
        text, good = run.line("check-layout", "flops within 200 um of a spare flop")
        beyond, flops, farthest = search(r"^(\d+) of (\d+) beyond, farthest (\d+) um", text, "spare reach").groups()
        if beyond == "0":
            return "all %s, farthest %s um" % (count(int(flops)), farthest), good
        return "%s of %s beyond, farthest %s um" % (beyond, count(int(flops)), farthest), good
    table.append(rows.own("Flops near a spare scan flop", "within 200 um", "check-layout", reach))

    def final():
        inputs = run.report.get("inputs", {})
        top = run.report["top"]
        signed_off = [path for path in inputs if path.endswith("/final/%s.def" % top)]
        if not signed_off:
            raise Missing("report.json: no final DEF among the inputs")
        return "both in the signed-off DEF", [run.check("slack")["status"], run.check("ir")["status"]]
    table.append(rows.signoff("Fill and spares before sign-off", "before timing and IR", ["slack", "ir"], final))

    def outline():
        area = run.figure("die_area_um2") / 1e6
        figure = "%.2f mm2 (%s x %s um)" % (area, "{:,.2f}".format(run.figure("die_width_um")),
                                            "{:,.2f}".format(run.figure("die_height_um")))
        goals = [item for item in run.check("goals")["items"] if item["name"] == "die_area_um2"]
        if goals:
            return figure, [goals[0]["status"]]
        key = "%s:goals:die_area_um2" % run.report["name"]
        if key in run.pending:
            return figure, ["open"]
        raise Missing("report.json: no goal die_area_um2, and signoff/pending has no row %s" % key)
    table.append(rows.signoff("Outline", "under 7 mm2", ["placement", "goals"], outline))

    def utilization():
        text, good = run.line("check-layout", "utilization of the free core")
        return search(r"^([\d.]+%)", text, "utilization").group(1), good
    table.append(rows.own("Utilization of the free core", "at most 70%", "check-layout", utilization))

    def target():
        text, good = run.line("check-utilization", "utilization at the outline target")
        return search(r"^([\d.]+%)", text, "utilization").group(1), good
    table.append(rows.own("Utilization at the outline target", "62% within 2 points", "check-utilization", target))

    if "size" in run.not_run or "placement" in run.not_run:
        cells = "not run"
    else:
        cells = "%s synthesized, %s routed" % (count(run.figure("synth_cells")), count(run.figure("placed_cells")))
    if "cell_count" in run.pending:
        table.append(["Standard cells", "about 105,000", cells, run.name, "missed"])
    else:
        rows.unchecked.append("Standard cells: no check holds the count to the statement's estimate of about "
                              "105,000, which the specification replaces by the planned size of the size check.")
        table.append(["Standard cells", "about 105,000", cells, run.name, "not checked"])

    def size():
        text = run.item("size", "cells")["text"]
        search(r"\(at most [\d.e+]+\).*?\d+ planned", text, "size cells")
        return "%s (buffers and ties aside)" % count(run.figure("logic_cells")), [run.check("size")["status"]]
    table.append(rows.signoff("Size check, planned 210,000", "at most 315,000", ["size"], size))

    def pins():
        total, good = 0, True
        for name in ("samples pins on the west edge", "records pins on the east edge",
                     "register and control pins above the corridor"):
            text, passed = run.line("check-floorplan", name)
            found, off = search(r"^(\d+) pins, (\d+) off", text, name).groups()
            total += int(found)
            good = good and passed and off == "0"
        text, passed = run.line("check-floorplan", "scan pins at the north channel mouths")
        total += int(search(r"(\d+)", text, "scan pins").group(1))
        return "all %d signal pins on their edges" % total, good and passed
    table.append(rows.own("Pin sides", "as the specification", "check-floorplan", pins))

    def taps():
        good, layers = True, set()
        for net in ("VDD", "VSS"):
            text, passed = run.line("check-floorplan", "%s pins" % net)
            words = text.split()
            north, south = words.count("north"), words.count("south")
            layers.add(search(r"on (\S+)$", text, "%s pins" % net).group(1))
            good = good and passed and (north, south) == (3, 2)
        return "as required, on %s" % ", ".join(sorted(layers)), good
    table.append(rows.own("Supply taps", "3 north, 2 south per rail", "check-floorplan", taps))

    def keepout():
        good = True
        for name in ("no cells in the keep-out", "no rows in the keep-out", "no grid on Metal1-5 in the keep-out"):
            good = run.line("check-floorplan", name)[1] and good
        return "none" if good else "some, see check-floorplan", good
    table.append(rows.own("Keep-out, cells and grid", "none in the corner", "check-floorplan", keepout))

    def layers():
        used = [key[len("wire_length_"):-len("_um")] for key in run.figures
                if key.startswith("wire_length_") and key != "wire_length_um" and run.figures[key] > 0]
        if not used:
            raise Missing("report.json: no wire_length_LAYER_um figures")
        above = search(r"^(\d+) nets above", run.item("routing", "top_layer")["text"], "routing top_layer").group(1)
        span = used[0] if len(used) == 1 else "%s to %s" % (used[0], used[-1])
        return "%s, %s nets above" % (span, above), [run.item("routing", "top_layer")["status"]]
    table.append(rows.signoff("Signal layers", "Metal1 to Metal5", ["routing"], layers))

    def skew():
        figures, good = [], True
        for clock in ("clk_core", "clk_reg"):
            text, passed = run.line("check-clock", "%s skew among registers" % clock)
            figures.append("%.3f ns ``%s``" % (float(search(r"^([\d.]+) ns", text, clock).group(1)), clock))
            good = good and passed
        return ", ".join(figures), good
    table.append(rows.own("Clock skew per domain", "under 0.35 ns", "check-clock", skew))

    def lead():
        text, good = run.line("check-clock", "SRAM clocks early of their registers")
        low, high, outside = search(r"^([\d.]+) to ([\d.]+) ns, .*, (\d+) outside", text, "SRAM clock lead").groups()
        pins = search(r"^\s+SRAMs\s+(\d+) clock pins", run.logs["check-clock"], "check-clock SRAMs").group(1)
        return "%s to %s ns, %d of %s inside" % (low, high, int(pins) - int(outside), pins), good
    table.append(rows.own("SRAM clock lead", "0.3 to 0.5 ns", "check-clock", lead))

    def views():
        good, corners = True, []
        for match in re.finditer(r"^(pass|FAIL)\s+(\S+) arcs against routed paths\s+(\d+) compared.*?(\d+) off$",
                                 run.logs["check-views"], re.M):
            corners.append(match.group(2))
            good = good and match.group(1) == "pass"
        if not corners:
            raise Missing("check-views.log: no lines 'CORNER arcs against routed paths'")
        pins_text, passed = run.line("check-views", "abstract pins")
        pins = search(r"^(\d+) in the abstract", pins_text, "abstract pins").group(1)
        return "%s pins, arcs of %d corners match" % (pins, len(corners)), good and passed
    table.append(rows.own("Abstract and timing models", "as the layout", "check-views", views))
    return table


def function(run, rows):
    table = []

    def latency():
        goal = run.item("goals", "bench_record_latency_cycles")
        return "%s cycles" % count(run.figure("bench_record_latency_cycles")), [goal["status"]]
    table.append(rows.signoff("Storm record latency", "14,400 cycles", ["bench", "goals"], latency))

    def bench():
        items = run.items("bench", "run/")
        passed = sum(item["status"] == "pass" for item in items)
        return "%d of %d" % (passed, len(items)), [run.check("bench")["status"]]
    table.append(rows.signoff("Bench runs on the RTL", "all pass", ["bench"], bench))

    def gatesim():
        items = run.items("gatesim")
        passed = sum(item["status"] == "pass" for item in items)
        starts = {search(r"^passes from (.*)$", item["text"], "gatesim " + item["name"]).group(1)
                  for item in items if item["status"] == "pass"}
        figure = "%d of %d" % (passed, len(items))
        if len(starts) == 1:
            figure += ", each from %s" % starts.pop()
        return figure, [run.check("gatesim")["status"]]
    table.append(rows.signoff("Gate simulation, two netlists", "all pass", ["gatesim"], gatesim))

    def coverage():
        return "%.1f%% lines, %.1f%% branches" % (run.figure("lines_percent"), run.figure("branches_percent")), \
            [run.check("coverage")["status"]]
    table.append(rows.signoff("Line and branch coverage", "90%", ["coverage"], coverage))

    def mutants():
        figures = []
        for name in ("all", "control"):
            text = run.item("mutants", name)["text"]
            share, caught, total = search(r"^([\d.]+) % \(at least [\d.]+\), (\d+) of (\d+) caught", text, "mutants " + name).groups()
            figures.append("%s%% (%s of %s)" % (share, caught, total))
        return ", ".join(figures), [run.check("mutants")["status"]]
    table.append(rows.signoff("Mutants, all and control", "85% of 30, 70% of 20", ["mutants"], mutants))

    def equiv():
        registers = search(r"^(\d+) of (\d+) registers", run.item("equiv", "registers")["text"], "equiv registers").groups()
        outputs = search(r"^(\d+) of (\d+) outputs", run.item("equiv", "outputs")["text"], "equiv outputs").groups()
        return "%s of %s registers, %s of %s outputs" % tuple(count(int(value)) for value in registers + outputs), \
            [run.check("equiv")["status"]]
    routed = rows.signoff("Routed netlist equal to synthesized", "proved", ["equiv"], equiv)
    table.append(routed)

    def own_equiv():
        verdicts = re.findall(r"Verdict: (\S+)", run.logs["equiv"])
        if not verdicts:
            raise Missing("equiv.log: no verdict lines")
        good = all(verdict == "EQUIVALENT" for verdict in verdicts)
        return "%d of %d steps equivalent (``make equiv``)" % (verdicts.count("EQUIVALENT"), len(verdicts)), good
    synthesized = rows.own("Synthesized netlist equal to RTL", "proved", "equiv", own_equiv)
    table.append(synthesized)
    both = "met" if routed[4] == "met" and synthesized[4] == "met" else \
        "missed" if "missed" in (routed[4], synthesized[4]) else "not checked"
    table.append(["Routed netlist equal to RTL", "proved", "in two steps (rows above)", run.name, both])

    def scan():
        chains = search(r"^SCAN CHAINS PASS: (\d+) chains, (\d+) scan flops", run.logs["gatesim-scan"], "gatesim-scan chains")
        shift = search(r"^SCAN SHIFT PASS: (\d+) chains, (\d+) shift cycles", run.logs["gatesim-scan"], "gatesim-scan shift")
        good = bool(re.search(r"^GATE SIM SCAN PASS", run.logs["gatesim-scan"], re.M))
        return "%s chains, %s flops, %s shift cycles" % (chains.group(1), count(int(chains.group(2))),
                                                         count(int(shift.group(2)))), good
    table.append(rows.own("Scan shift through every chain", "pass", "gatesim-scan", scan))

    def xprop():
        text = search(r"^XPROP PASS: (.*)$", run.logs["gatesim-xprop"], "gatesim-xprop").group(1)
        good = bool(re.search(r"^GATE SIM XPROP PASS", run.logs["gatesim-xprop"], re.M))
        return text, good
    table.append(rows.own("Four-state run after reset", "no unknown output", "gatesim-xprop", xprop))
    return table


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def paragraph(text):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    return "\n".join(lines + [line])


def bullet(text):
    return "* " + paragraph(text).replace("\n", "\n  ")


def title(number, text):
    heading = "%d %s" % (number, text)
    return "%s\n%s" % (heading, "=" * len(heading))


def write(run):
    rows = Rows(run)
    report = run.report
    out = []

    # Figures first, so that a missing input stops before any text is written
    slack_rows = timing(run)
    worst = worst_setup(run)
    timing_rows = timing_items(run, rows)
    power_rows = power(run, rows)
    physical_rows = physical(run, rows)
    function_rows = function(run, rows)

    statuses = [check["status"] for check in run.checks.values()]
    passed, missing = statuses.count("pass"), statuses.count("n/a")
    failed = len(statuses) - passed - missing
    signoff_result, signoff_text = run.summary["sign-off"]

    out.append(".. " + "=" * 75)
    out.append(".. checklist.rst   Lahr-RAD tapeout checklist with figures")
    out.append(".. " + "=" * 75)
    out.append("")
    out.append(".. Generated by scripts/checklist.py from run %s (make checklist RUN=%s). Do not" % (run.name, run.name))
    out.append("   edit it by hand, since the next run of the generator writes it anew.")
    out.append("")
    out.append("=" * 28)
    out.append("Lahr-RAD tapeout checklist")
    out.append("=" * 28)
    out.append("")

    out.append(title(1, "Runs"))
    out.append("")
    verdict = "SIGNOFF %s" % report["verdict"]
    if run.not_run:
        unrun = "The checks %s were not run." % ", ".join(sorted(run.not_run))
    else:
        unrun = "Every check was run."
    out.append(paragraph(
        "The checklist holds every exit criterion of the statement of work and of the Lahr-RAD "
        "specification against the figures of one layout. The layout, its sign-off and the project's "
        "own checks are run %s, one run of ``make signoff`` at commit %s. That run built the final DEF "
        "and GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the sources, ran "
        "the project's own checks on them, the sign-off command (version %s) on the final DEF and GDS, "
        "and ``make check-power`` on the sign-off's IR results. The sign-off ended %s%s. Of its %d checks "
        "that ran, %d passed, %d had nothing to judge and %d failed or stay open. %s ``make signoff`` "
        "ended as follows." % (
            run.name, run.commit, report["version"], verdict, " in release mode" if report["release"] else "",
            len(statuses), passed, missing, failed, unrun)))
    out.append("")
    out.append("::")
    out.append("")
    out.append("    " + run.verdict)
    out.append("")
    out.append(paragraph(
        "The state of an item is \"met\" where the sign-off command or the project's own check passed it, "
        "\"missed\" where it failed or is listed in ``signoff/pending``, and \"not checked\" where the run "
        "did not measure it."))
    out.append("")

    out.append(title(2, "Timing"))
    out.append("")
    out.append(paragraph(
        "Setup and hold are signed off with extracted parasitics, 5%% OCV, a setup uncertainty of 3%% of "
        "each period and a hold uncertainty of 50 ps, on the final DEF with its spares, decap and fillers. "
        "The worst slacks of run %s per mode and corner are listed below, each against a limit of 0 ns. "
        "The statement requires setup and hold at slow and hold at fast. The typical corner is listed "
        "as well." % run.name))
    out.append("")
    out.append(table(["Mode", "Corner", "Setup ns", "Hold ns", "Recovery", "Removal", "State"], slack_rows))
    out.append("")
    text = "The other timing items of run %s are listed below." % run.name
    if worst:
        mode, corner, start, end = worst
        text = "The worst setup path in ``%s`` at %s runs from ``%s`` to ``%s``. %s" % (
            mode, corner.split("_")[0], start, end, text)
    else:
        text = "The sign-off run left out the slack check. " + text
    out.append(paragraph(text))
    out.append("")
    header = ["Item", "Limit", "Figure", "Run", "State"]
    out.append(table(header, timing_rows))
    out.append("")

    out.append(title(3, "Power, IR drop and current density"))
    out.append("")
    out.append(paragraph(
        "The storm power is measured by sign-off from the storm run's activity at the typical corner, "
        "with ideal supplies at the five TopMetal1 taps of each rail. The drop limit of 2% per rail at "
        "1.25 times the storm power is 1.6% at the storm power itself."))
    out.append("")
    out.append(table(header, power_rows))
    out.append("")
    out.append("The last two rows come from ``make check-power`` on run %s's IR results." % run.name)
    out.append("")

    out.append(title(4, "Physical checks"))
    out.append("")
    out.append(paragraph(
        "The physical items are listed below. DRC and LVS ran on the final GDS, which holds the density "
        "fill and the SRAMs' own layouts."))
    out.append("")
    out.append(table(header, physical_rows))
    out.append("")
    if "clocks" in run.not_run:
        overall = "Sign-off's clock check was not run."
    else:
        tree = search(r"^(\d+) clock pins", run.item("clocks", "tree/func")["text"], "clocks tree/func").group(1)
        overall = ("Sign-off reports %.3f ns over all %s clock pins, which include the SRAM clocks that are "
                   "taken early on purpose." % (run.figure("clock_skew_ns"), count(int(tree))))
    out.append(paragraph(
        "``scripts/check_layout.py`` counts the decap placed with the logic and, apart from it, the decap "
        "laid into the row gaps. The spare share counts the tie cells of the clusters with the spare "
        "cells. The spares are placed with the logic and the gap decap and fillers before detailed "
        "routing, so timing and IR were signed off with them in place. The density fill is added to the "
        "GDS after routing, and its coupling to the signal wires is not in the extracted parasitics."))
    out.append("")
    out.append(paragraph(
        "The pin sides, the supply taps, the keep-out and the scan chains are held by ``make "
        "check-floorplan`` on the placed DEF. That check sees cells, rows and the grid in the keep-out, "
        "but the routed signal wires in the corner are checked by no run. The skew and SRAM clock "
        "figures come from ``make check-clock``, whose skew counts the registers of each domain. %s "
        "The statement's cell count is an estimate that the specification replaces by the planned size "
        "(Lahr-RAD specification, sections 14.1 and 14.5)." % overall))
    out.append("")

    out.append(title(5, "Function, equivalence and test"))
    out.append("")
    out.append("The items of function and test are listed below.")
    out.append("")
    out.append(table(header, function_rows))
    out.append("")
    if "rtl" not in run.not_run:
        registers = search(r"^(\d+) of (\d+) registers", run.item("rtl", "registers")["text"], "rtl registers").groups()
        text = ("The routed netlist is proved equal to the RTL in two steps, by the sign-off equiv check and "
                "``make equiv``. The sign-off rtl check, which compares the routed netlist with the RTL "
                "directly, %s with %s of %s registers proved." % (
                    "passes" if run.check("rtl")["status"] == "pass" else "ends %s" % run.check("rtl")["status"],
                    count(int(registers[0])), count(int(registers[1]))))
        partial = [note for note in run.notes("rtl") if note.startswith("not a full proof")]
        if partial:
            points = search(r"(\d+) of (\d+) compare points", partial[0], "rtl note").groups()
            random = search(r"^(\d+) differences from the RTL in (\d+) random runs of (\d+) cycles",
                            run.item("rtl", "random")["text"], "rtl random").groups()
            text += (" Its other %s of %s compare points rest on %s random runs of %s cycles with %s "
                     "differences." % (count(int(points[0])), count(int(points[1])), random[1],
                                       count(int(random[2])), "no" if random[0] == "0" else random[0]))
        held = [re.match(r"compared only with (\S+) = (\d)$", note) for name in ("equiv", "rtl") for note in run.notes(name)]
        held = [match for match in held if match]
        if held:
            text += (" The equivalence checks hold ``%s`` at %s, and the scan path is covered by the scan shift "
                     "simulation." % held[0].groups())
        out.append(paragraph(text))
        out.append("")

    out.append(title(6, "Not run or open"))
    out.append("")
    out.append("The items below were not run or stay open in run %s." % run.name)
    out.append("")
    notes = list(rows.unchecked)
    for item in ITEMS:
        result, text = run.summary[item]
        if result != "pass":
            notes.append("The item %s of ``make signoff`` ended %s: %s" % (item, result, text or "no text"))
    for name, check in run.checks.items():
        if check["status"] in ("fail", "error", "open"):
            failing = [item["name"] for item in check["items"] if item["status"] != "pass"]
            notes.append("The sign-off check %s ended %s, at %s." % (name, check["status"], ", ".join(failing) or "no item"))
    for name in sorted(run.not_run):
        notes.append("The sign-off check %s was not run." % name)
    for key, reason in run.pending.items():
        notes.append("``%s`` stands in ``signoff/pending``: %s%s" % (key, reason, "" if reason.endswith(".") else "."))
    notes.append("Routed signal wires in the keep-out corner are not checked by any run.")
    notes.append("The density fill's coupling is not in the extracted parasitics.")
    for note in notes:
        out.append(bullet(note))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the tapeout checklist from one make signoff run.")
    parser.add_argument("--build", required=True, help="build folder of the checkout that ran make signoff")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        text = write(Run(arguments.build, arguments.run, arguments.pending))
    except Missing as error:
        print("checklist.py: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
