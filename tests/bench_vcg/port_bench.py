# Top-level bench at another VCG count

import argparse
import pathlib
import re
import sys

BENCH = "rosendale_gfp_tb.sv"
BENCH_VCG = 12
TIMESLOTS = 1536
WORDS = {11: "eleven", 12: "twelve", 13: "thirteen", 14: "fourteen", 15: "fifteen", 16: "sixteen"}

# Unequal VCG sizes, largest first, every timeslot assigned. The smallest stays at 52 timeslots at every
# count, so that the drain limits, set for the bench's own twelve, still hold for the slowest VCG.
UNEQUAL = {
    12: [296, 216, 184, 160, 136, 112, 96, 88, 72, 64, 60, 52],
    13: [280, 200, 168, 148, 128, 108, 96, 88, 76, 68, 64, 60, 52],
    14: [268, 184, 156, 136, 120, 104, 92, 84, 76, 72, 68, 64, 60, 52],
    15: [268, 184, 140, 124, 108, 96, 88, 80, 76, 72, 68, 64, 60, 56, 52],
    16: [252, 152, 128, 112, 100, 92, 88, 84, 80, 76, 72, 68, 64, 60, 56, 52],
}


def spread(total, count):
    base, extra = divmod(total, count)
    return [base + 1] * extra + [base] * (count - extra)


def literal(sizes):
    return "'{" + ", ".join(str(size) for size in sizes) + "}"


def calendar_b(vcg):
    sizes = spread(TIMESLOTS, vcg)
    sizes[1] += 24
    sizes[-1] -= 48
    return sizes


def calendar_c(vcg):
    sizes = list(UNEQUAL[vcg])
    sizes[3], sizes[-1] = sizes[-1], sizes[3]
    return sizes


def calendar_d(vcg):
    sizes = spread(TIMESLOTS, vcg)
    sizes[1] += 24
    sizes[4] += sizes[3] - 24
    sizes[3] = 0
    return sizes


def abort_home(vcg, first=16, second=400):
    return [first, second, 400, 400] + spread(TIMESLOTS - 16 - 3 * 400, vcg - 4)


def moves_small(vcg):
    return (TIMESLOTS // 2) // (vcg - 2)


def moves_first(vcg):
    return TIMESLOTS // 2 - (vcg - 3) * moves_small(vcg)


# Each entry: the task or function that holds the text (None for the module body), the bench's text, the
# text for a VCG count, and the timeslots that its list must add up to (None for no list).
def wiring(vcg):
    return [
        # set the count here, so that it reaches the design
        (None,
         "  // the design's VCG count, its default and never overridden here\n  localparam int NUM_VCG = 12;\n",
         f"  // the design's VCG count, passed to the instance\n  localparam int NUM_VCG = {vcg};\n",
         None),
        # pass the bench's count to the instance, which would take its default
        (None, "  rosendale_gfp dut (\n", "  rosendale_gfp #(.NUM_VCG(NUM_VCG)) dut (\n", None),
    ]


# These give back the bench's own text at its own count.
def substitutions(vcg):
    return [
        # name the count in words
        ("unequal_calendar", "// every VCG (twelve) of unequal size",
         f"// every VCG ({WORDS[vcg]}) of unequal size", None),
        # give each VCG an unequal size, or the VCGs past the list get no timeslot
        ("unequal_calendar", "int sizes[$] = " + literal(UNEQUAL[12]) + ";",
         "int sizes[$] = " + literal(UNEQUAL[vcg]) + ";", TIMESLOTS),

        # keep calendar B's shape over every VCG: even sizes, VCG 1 larger, the last smaller, 24 unassigned
        ("test_calendar", "sizes = " + literal(calendar_b(12)) + ";",
         "sizes = " + literal(calendar_b(vcg)) + ";", TIMESLOTS - 24),
        # keep VCG 3 the smallest in calendar C, as its comment says
        ("test_calendar", "sizes = " + literal(calendar_c(12)) + ";",
         "sizes = " + literal(calendar_c(vcg)) + ";", TIMESLOTS),
        # keep calendar D's shape over every VCG: VCG 3 empty, most of its timeslots on VCG 4
        ("test_calendar", "sizes = " + literal(calendar_d(12)) + ";",
         "sizes = " + literal(calendar_d(vcg)) + ";", TIMESLOTS),

        # share the line among the VCGs from NUM_VCG / 2 up, the ones that the test keeps
        ("test_flush", 'new_calendar("high half", ' + literal([0] * 6 + spread(TIMESLOTS, 6)),
         'new_calendar("high half", ' + literal([0] * (vcg // 2) + spread(TIMESLOTS, vcg - vcg // 2)),
         TIMESLOTS),
        # share the line among the VCGs below NUM_VCG / 2, the ones that the test keeps
        ("test_flush", 'new_calendar("low half", ' + literal(spread(TIMESLOTS, 6) + [0] * 6),
         'new_calendar("low half", ' + literal(spread(TIMESLOTS, vcg // 2) + [0] * (vcg - vcg // 2)),
         TIMESLOTS),

        # Wait for a new frame window after the moves. The CLIENT writes that move the flushed VCGs' clients
        # (16 at 16 VCGs, 18 at 12) carry the swap write past the window at 16. The bench's own count keeps
        # its text.
        ("swap_flushing", "      moved.push_back(c);\n    end\n    reg_write(REG_CAL_SWAP, 32'(standby));\n",
         "      moved.push_back(c);\n    end\n" + ("" if vcg == BENCH_VCG else "    wait_frame_window();\n") +
         "    reg_write(REG_CAL_SWAP, 32'(standby));\n", None),

        # count the VCGs beside the large one
        ("test_short_frames", "the eleven others", f"the {WORDS[vcg - 1]} others", None),
        # count the idle VCGs
        ("test_client_writes", "the eleven idle VCGs", f"the {WORDS[vcg - 1]} idle VCGs", None),

        # name the last idle VCG
        ("test_abort_tail", "VCGs 4 to 11 have timeslots", f"VCGs 4 to {vcg - 1} have timeslots", None),
        # keep slow VCG 0 and the three busy VCGs, and share the rest among all the idle VCGs
        ("test_abort_tail", 'new_calendar("slow VCG 0", ' + literal(abort_home(12)),
         'new_calendar("slow VCG 0", ' + literal(abort_home(vcg)), TIMESLOTS),
        # give VCG 0's timeslots to VCG 1, the idle VCGs keeping theirs as at home
        ("test_abort_tail", 'new_calendar("VCG 0 out", ' + literal(abort_home(12, 0, 416)),
         'new_calendar("VCG 0 out", ' + literal(abort_home(vcg, 0, 416)), TIMESLOTS),

        # share the other half among the VCGs beside 4 and 5, or the runs go past the last timeslot
        ("test_client_moves", f"v == 0 ? {moves_first(12)} : {moves_small(12)});",
         f"v == 0 ? {moves_first(vcg)} : {moves_small(vcg)});", None),
    ]


# find the module body, or a task or function from its leading comments to its end
def span_of(text, where):
    if where is None:
        return 0, len(text)
    lines = text.splitlines(keepends=True)
    starts = [sum(len(line) for line in lines[:i]) for i in range(len(lines) + 1)]
    head = re.compile(rf"^  (task|function) automatic (\w+ )?{where}\(")
    found = [i for i, line in enumerate(lines) if head.match(line)]
    if len(found) != 1:
        return None
    first = found[0]
    while first > 0 and lines[first - 1].startswith("  //"):
        first -= 1
    end = "  end" + head.match(lines[found[0]]).group(1) + "\n"
    if end not in lines[found[0]:]:
        return None
    last = lines.index(end, found[0])
    return starts[first], starts[last + 1]


def port(text, vcg):
    problems = []
    entries = [(entry, False) for entry in wiring(vcg)] + [(entry, True) for entry in substitutions(vcg)]
    for (where, old, new, total), kept_at_bench in entries:
        label = f"{where or 'module'}: {old.strip().splitlines()[-1]}"
        places = [match.start() for match in re.finditer(re.escape(old), text)]
        span = span_of(text, where)
        if span is None:
            problems.append(f"{label}: no single {where} in the bench")
            continue
        low, high = span
        if len(places) != 1 or not low <= places[0] < high:
            problems.append(f"{label}: found {len(places)} times, wanted once in {where or 'the module'}")
            continue

        # check the list against the count
        if total is not None:
            sizes = [int(size) for size in re.search(r"'\{([0-9, ]+)\}", new).group(1).split(", ")]
            if len(sizes) != vcg or sum(sizes) != total:
                problems.append(f"{label}: {len(sizes)} sizes adding up to {sum(sizes)}, "
                                f"wanted {vcg} adding up to {total}")
        if kept_at_bench and vcg == BENCH_VCG and new != old:
            problems.append(f"{label}: changes the text at the bench's own count")
        text = text.replace(old, new)

    # find size lists left at the bench's count
    for match in re.finditer(r"'\{([0-9]+(, [0-9]+)+)\}", text):
        count = len(match.group(1).split(", "))
        if count != vcg:
            line = text.count("\n", 0, match.start()) + 1
            problems.append(f"line {line}: a list of {count} sizes is left in the copy")
    return text, problems


def main():
    parser = argparse.ArgumentParser(description="copy the bench files for a VCG count")
    parser.add_argument("--vcg", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("files", type=pathlib.Path, nargs="+")
    options = parser.parse_args()
    if options.vcg not in UNEQUAL:
        print(f"port_bench: NUM_VCG = {options.vcg} is outside 12 to 16")
        return 2

    # copy every bench file, and port the top-level bench
    options.out.mkdir(parents=True, exist_ok=True)
    ported = 0
    for path in options.files:
        text = path.read_text()
        if path.name == BENCH:
            text, problems = port(text, options.vcg)
            for problem in problems:
                print(f"port_bench: {path.name}: {problem}")
            if problems:
                return 1
            ported += 1
            count = len(wiring(options.vcg)) + len(substitutions(options.vcg))
            print(f"port_bench: {path.name}: {count} substitutions for NUM_VCG = {options.vcg}")
        (options.out / path.name).write_text(text)
    if ported != 1:
        print(f"port_bench: no {BENCH} among the bench files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
