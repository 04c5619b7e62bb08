#!/usr/bin/env python3
import argparse
import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the grade's patched copy of the sources, which make GRADE=fast source writes
SOURCE = ROOT / "build" / "epazote_ibc_fast" / "src"
MAX_GROUPS = 256

# Holds of rec_ptr in cycles from the group start. The first step's first pass starts 24 cycles after the center
# pass, whose readiness the pointer run sweeps over holds of 0 to 39 cycles, so these holds lie 24 cycles later and
# meet the first pass. They span less than 24 cycles, so the second pass, another 24 cycles on, never meets them.
STEP_HOLDS = range(36, 58)


def load_generator(source):
    # the generator and reference model of the grade's sources, which release 1.1's patch has already changed
    spec = importlib.util.spec_from_file_location("source_gen_cases", source / "tests" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def next_group(case, cases):
    used = [op >> 8 & 0xFFFF for op in case.ops if op & 0xFF == cases.OP_GROUP]
    return iter(range(max(used, default=-1) + 1, MAX_GROUPS))


def neighbor_sweeps(case, cases, groups):
    # A seed whose reference block ends on the last column of a superblock, away from the superblock's top and bottom
    # rows, has neighbors 2, 4 and 7 in the superblock to its right and every other candidate in its own. With
    # rec_ptr on that superblock, only neighbor 2 of the step's first pass waits. The superblock rows start at 16
    # (row above the block) and 24 (the block's own row) in a tile eight superblocks wide, so bit 4 of the row base
    # takes part in both readiness tests.
    case.configure(64, 1)
    model = cases.model
    rng = case.rng
    n = 8
    layouts = [
        ("row above", (3, 5), (2, 4)),
        ("same row", (3, 7), (3, 1)),
    ]
    for name, (row, column), (seed_row, seed_column) in layouts:
        bx = 64 * column + n * rng.randrange(64 // n)
        by = 64 * row + n * rng.randrange(64 // n)
        x0 = 64 * seed_column + 64 - n
        y0 = 64 * seed_row + 1 + rng.randrange(63 - n)
        dx = x0 - bx
        dy = y0 - by
        config = case.committed
        for step_x, step_y in ((0, 0), (1, -1)):
            if not model.legal(bx, by, n, dx + step_x, dy + step_y, config.width8, config.height8):
                raise ValueError(f"{name}: candidate ({step_x}, {step_y}) of the seed is not legal")
        block, source = cases.make_block(case, bx, by, False, [(dx, dy)], len(case.blocks), vector=(dx, dy),
                                         noise=2)
        contract = (cases.superblock_index(case, row, column) - 4) % 256
        right = cases.superblock_index(case, seed_row, seed_column + 1)

        # the block alone puts the next group on the slot grid
        if not case.add_block(block, source, contract).went_on:
            raise ValueError(f"{name}: the seed takes no step")
        case.wait_idle()

        first = None
        for hold in STEP_HOLDS:
            index = next(groups)
            first = index if first is None else first
            case.group(index, hold)
            case.inject(cases.INJECT_POINTER, 0, hold, right)
            case.add_block(block, source, contract)
            case.group_end(index, cases.NO_REFERENCE if index == first else first)
        case.sweep(first, len(STEP_HOLDS), cases.SWEEP_RAMP)


def run_pointer_steps(cases, pixels):
    case = cases.run_pointer(pixels)
    if case.ops[-1] & 0xFF != cases.OP_END:
        raise ValueError("the pointer run does not end with its end op")
    case.ops.pop()
    case.name = "pointer_steps"
    case.description = ("the pointer run, then rec_ptr held on the superblock that only neighbor 2 of a step's "
                        "first pass reads")
    neighbor_sweeps(case, cases, next_group(case, cases))
    case.check_counters(cases.EXPECT_STALLS)
    case.end()
    return case


RUNS = {
    "pointer_steps": run_pointer_steps,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    cases = load_generator(arguments.source.resolve())
    cases.CASES = arguments.out.resolve()
    cases.CASES.mkdir(parents=True, exist_ok=True)
    pixels = cases.make_window(17)
    for name in arguments.runs:
        case = RUNS[name](cases, pixels)
        case.write()
        path = cases.CASES / f"{case.name}.hex"
        lines = path.read_text().splitlines()
        lines[0] = f"// made by grade/gen_cases.py from the grade's sources: {case.description}"
        path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
