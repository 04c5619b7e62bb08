#!/usr/bin/env python3
import argparse
import copy
import dataclasses
import importlib.util
import itertools
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the patched copy of the sources of the metal-only ECO, which make writes
SOURCE = ROOT / "build" / "epazote_ibc_metal" / "src"
MAX_GROUPS = 256

# A header taken this many ring cycles after the commit's data word is offered on the ring must meet the new set. A
# transfer of the old set that has just started ends once its request and acknowledge have each risen and fallen
# through a two-flop synchronizer, and the next transfer reaches the core a few core cycles after its request rises.
# Over 1,160 commits of this run at 600, 645, 709 and 800 ps the core took the set at most 7.8 ring cycles after the
# data word was offered, so two ring cycles are left as margin.
SWITCH_LIMIT = 10

# Release 1.0's RTL on the two stretches of the reference case (--reference), in the sign-off simulator at 645 ps:
# 154,945 cycles with 1,690 stalled, and 153,258 with quiet links. The gaps of the links and of md_ready follow the
# simulator's random numbers, and a gap next to the first header or the last result moves the span by cycles that
# are not stall cycles, so the sustained stretch is held to its span less the stall cycles within one frame of
# three slots. Over 52 random streams at 645 and 709 ps that figure lay between 153,250 and 153,257. The quiet
# stretch starts on the slot grid, has no random input, and must take exactly as many cycles.
RELEASE_SCHEDULE = 153255
RELEASE_SCHEDULE_TOLERANCE = 24
RELEASE_QUIET = 153258

PASSING_ROUNDS = 6


def load_generator(source):
    # the generator and reference model of the ECO's sources, which release 1.1's patch has already changed
    spec = importlib.util.spec_from_file_location("source_gen_cases", source / "tests" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def refine_every_seed(cases):
    # release 1.0 refines every seed whatever its configuration
    refine = cases.model.refine_seed

    def refine_all(block, index, source, window, config):
        return refine(block, index, source, window, dataclasses.replace(config, keep_duplicates=True))

    cases.model.refine_seed = refine_all


def duplicates_workload(cases, pixels):
    # the blocks of the texture run's measured stretch, a third of seeds 1 to 3 copies of a lower seed
    texture = cases.run_texture(pixels)
    first, last = texture.measured[0]
    return texture.blocks[first:last]


def replay(case, cases, records):
    for record in records:
        block = cases.model.Block.decode(record["header"], *record["seeds"])
        block.raw_header = record["header"]
        source = cases.model.source_pixels(record["source"], block.size16)
        case.add_block(block, source, record["expect"] >> 64 & 0xFF)


def workload_stretches(case, cases, records, keep, references):
    case.configure(64, 8, keep_duplicates=keep)
    case.knobs(md_ready_pct=90, seed_gap_pct=5, source_gap_pct=5, background_period=32, ring_gap=40)
    case.measure(cases.MEASURE_START)
    replay(case, cases, records)
    case.measure(cases.MEASURE_KEEP, references and RELEASE_SCHEDULE, RELEASE_SCHEDULE_TOLERANCE, schedule=True)

    # The same blocks with no gap on either link, md_ready high, no background write and no ring traffic. A block
    # with a refined seed first puts the last result on the slot grid, where the stretch then starts.
    case.knobs()
    replay(case, cases, [next(record for record in records if record["expect"] >> 73 & 1)])
    case.wait_idle()
    case.measure(cases.MEASURE_START, align=True)
    replay(case, cases, records)
    case.measure(cases.MEASURE_KEEP_QUIET, references and RELEASE_QUIET, 0)


def append_run(case, cases, run):
    # the blocks and ops of another run, without its end op, after those of the case
    if run.ops[-1] & 0xFF != cases.OP_END:
        raise ValueError(f"the {run.name} run does not end with its end op")
    offset = len(case.blocks)
    for op in run.ops[:-1]:
        if op & 0xFF == cases.OP_BLOCK:
            op = cases.op_word(cases.OP_BLOCK, (op >> 8 & 0xFFFF) + offset)
        case.ops.append(op)
    case.blocks.extend(run.blocks)
    case.limit_cycles += run.limit_cycles
    case.staged = run.staged
    case.committed = run.committed
    case.pointer = None


class Groups:
    # timed groups of blocks in superblock (20, 5), with rec_ptr where the seed link contract allows
    def __init__(self, case, cases):
        self.case = case
        self.cases = cases
        self.row = 20
        self.column = 5
        self.contract = (cases.superblock_index(case, self.row, self.column) - 4) % 256
        self.late = cases.superblock_index(case, self.row - 1, self.column)
        self.indices = iter(range(MAX_GROUPS))
        self.tags = itertools.count(16)

    def send(self, layout, flags=None, reference=None, hold=0):
        cases = self.cases
        index = next(self.indices)
        self.case.group(index, hold)
        if hold:
            self.case.inject(cases.INJECT_POINTER, 0, hold, self.late)
        for block, source in layout:
            self.case.add_block(block, source, self.contract)
        self.case.group_end(index, cases.NO_REFERENCE if reference is None else reference,
                            cases.GROUP_NO_STALL if flags is None else flags)
        return index

    def variant(self, base, seeds):
        # absent seeds repeat the first one, so that only the seed count tells them from duplicates
        block = copy.deepcopy(base[0])
        block.seeds = list(seeds) + [seeds[0]] * (4 - len(seeds))
        block.seed_count = len(seeds)
        block.tag = next(self.tags) & 0x3F
        return block, base[1]

    def base(self, size16):
        cases = self.cases
        while True:
            base = cases.superblock_block(self.case, self.row, self.column, size16, [(1, -1), (-2, 1), "near"], 0,
                                          noise=3)
            seeds = base[0].seeds[:3]
            if len(set(seeds)) == 3 and all(self.work(base, seed)[0] == "ended" for seed in seeds):
                return base

    def work(self, base, vector):
        # a seed's status, its steps, and the superblocks that its center passes and steps read
        model = self.cases.model
        block = copy.deepcopy(base[0])
        block.seeds = [vector] * 4
        block.seed_count = 1
        config = self.case.committed
        seed = model.refine_seed(block, 0, base[1], self.case.window, config)
        superblocks = set()
        for x, y, _ in seed.path:
            for step_x, step_y in ((0, 0),) + model.NEIGHBORS:
                superblocks.add(model.superblock_index(block.bx, block.by, block.n, x + step_x, y + step_y,
                                                       config.width))
        return seed.status, seed.issued_steps, frozenset(superblocks)

    def stand_ins(self, base, vector, avoid, count):
        # distinct vectors that do exactly the work of vector in the slot schedule and wait on the same superblocks
        rng = self.case.rng
        wanted = self.work(base, vector)
        offsets = [(x, y) for x in range(-6, 7) for y in range(-6, 7) if (x, y) != (0, 0)]
        rng.shuffle(offsets)
        found = []
        for x, y in offsets:
            candidate = (vector[0] + x, vector[1] + y)
            if candidate not in avoid and candidate not in found and self.work(base, candidate) == wanted:
                found.append(candidate)
                if len(found) == count:
                    return found
        raise ValueError(f"no {count} stand-ins for seed {vector}")


def register_checks(case, cases, groups, bases):
    # the bit is staged: it reads back before a commit and the core keeps the committed set
    base = bases[False]
    a, b, c = base[0].seeds[:3]
    block = groups.variant(base, [a, b, a, c])
    case.register(0x02, 0x00010005)
    case.wait_idle(700)
    staged = groups.send([block])

    # the other bits of STEP_LIMIT as before, and no other register moved
    case.register(0x02, 0x00000008)
    case.register(0x02, 0xFFFEFFF3, 0x00000003)
    case.register(0x02, 0xFFFFFFF7, 0x00010007)
    case.register(0x01)
    case.register(0x03)

    # a staged write as software makes it, read back before the commit
    case.stage(step_limit=8, keep_duplicates=True)
    case.register(0x02, expect=0x00010008)
    case.wait_idle(700)
    groups.send([block], reference=staged)
    case.commit()
    groups.send([block])


def refined_groups(case, cases, groups, bases):
    # With the bit committed, a duplicate takes exactly the slot time, lane passes and WORK_CYCLES of a distinct seed
    # with the same number of steps, so each block with duplicates follows a reference group that holds such a
    # stand-in in the duplicate's place.
    for size16 in (False, True):
        base = bases[size16]
        a, b, c = base[0].seeds[:3]
        avoid = {a, b, c}
        stand = {seed: groups.stand_ins(base, seed, avoid, 3) for seed in (a, b, c)}
        for seeds in stand.values():
            avoid |= set(seeds)

        # every pair of seed indices
        for low, high in itertools.combinations(range(4), 2):
            seeds = [a, b, c]
            seeds.insert(high, seeds[low])
            alone = list(seeds)
            alone[high] = stand[seeds[low]][0]
            reference = groups.send([groups.variant(base, alone)])
            groups.send([groups.variant(base, seeds)], reference=reference)

        # three and four equal
        reference = groups.send([groups.variant(base, [a, b] + stand[a][:2])])
        groups.send([groups.variant(base, [a, b, a, a])], reference=reference)
        reference = groups.send([groups.variant(base, [b] + stand[b])])
        groups.send([groups.variant(base, [b, b, b, b])], reference=reference)

        # a copy of an illegal seed is dropped as illegal
        illegal = cases.illegal_vector(case, base[0].bx, base[0].by, base[0].n)
        other = cases.illegal_vector(case, base[0].bx, base[0].by, base[0].n)
        while other == illegal:
            other = cases.illegal_vector(case, base[0].bx, base[0].by, base[0].n)
        reference = groups.send([groups.variant(base, [illegal, a, other, b])])
        groups.send([groups.variant(base, [illegal, a, illegal, b])], reference=reference)

        # a copy of a seed that waits for rec_ptr
        reference = groups.send([groups.variant(base, [a, stand[a][0], b])], cases.GROUP_STALL, hold=60)
        groups.send([groups.variant(base, [a, a, b])], cases.GROUP_STALL, reference, hold=60)


def reset_checks(case, cases, groups, bases):
    base = bases[False]
    a, b, c = base[0].seeds[:3]

    # after a core reset alone the ring node passes the committed set again, the bit with it
    case.core_reset(length=64, flags=cases.ALIGN_RING)
    case.add_block(*groups.variant(base, [a, b, a, a]), groups.contract)
    case.wait_idle()
    case.check_counters()

    # a ring reset alone clears the staged bit and the core keeps its set until the next commit
    case.ring_reset(length=4)
    case.register(0x02, expect=0x00000008)
    case.add_block(*groups.variant(base, [c, b, c]), groups.contract)
    case.wait_idle()
    case.check_counters()
    case.configure(64, 8)
    case.add_block(*groups.variant(base, [c, b, c]), groups.contract)
    case.wait_idle()
    case.check_counters()


def passing_commits(case, cases, groups):
    # Commits while headers stream, the bit changed alone and together with LAMBDA, in both directions. Every block
    # holds a duplicate, so each block's unit rows tell the bit, and a distant predicted vector makes LAMBDA change
    # every result. Step limit 0 keeps the blocks short, so that headers are taken about every 20 cycles around the
    # commit.
    model = cases.model
    rng = case.rng
    row, column = 26, 6
    pointer = (cases.superblock_index(case, row, column) - 4) % 256
    alone = [model.Config(64, 0), model.Config(64, 0, keep_duplicates=True)]
    together = [model.Config(40, 0), model.Config(200, 0, keep_duplicates=True)]
    patterns = [(0, 0, 1), (0, 1, 0), (0, 1, 1), (0, 0, 0)]

    def stream_block(config, later=None):
        while True:
            base = cases.superblock_block(case, row, column, False, [(1, -1), (-2, 1)], 0, noise=3)
            block = base[0]
            if config.lambda_ != 64:
                block.pdx, block.pdy = -block.bx, -block.by
            seeds = block.seeds[:2]
            pattern = rng.choice(patterns)
            block.seeds = [seeds[index] for index in pattern] + [seeds[0]]
            block.seed_count = 3
            block.tag = next(groups.tags) & 0x3F
            try:
                case.add_block(block, base[1], pointer, config=config, later=later)
                return
            except ValueError:
                continue

    for round_index in range(2 * PASSING_ROUNDS):
        sets = alone if round_index % 2 == 0 else together
        before = sets[round_index // 2 % 2]
        after = sets[1 - round_index // 2 % 2]
        case.configure(before.lambda_, before.step_limit, keep_duplicates=before.keep_duplicates)
        # The new set is staged well ahead of the commit, and the blocks sent before the commit may take either set
        # too, so that the testbench holds each one to the time of its header alone.
        index = next(groups.indices)
        case.group(index)
        case.stage(after.lambda_, after.step_limit, None, after.keep_duplicates)
        case.register(0x02)
        case.wait_idle(200)
        for _ in range(4):
            stream_block(before, later=after)
        case.commit_passing()
        for _ in range(20):
            stream_block(before, later=after)
        case.group_end(index, flags=cases.GROUP_SWITCH, switch_limit=SWITCH_LIMIT)


def run_keep_duplicates(cases, pixels, reference=False):
    # The reference case for release 1.0 is this run up to the end of the two stretches, with the bit never written
    # and every seed refined, so that both RTLs see the same inputs up to there.
    records = duplicates_workload(cases, pixels)
    turnaround = cases.run_turnaround(pixels)
    if reference:
        refine_every_seed(cases)
        case = cases.Case("keep_duplicates_reference", pixels, 1313, "release 1.0's reference: the duplicates "
                          "workload with every seed refined and the bit never written")
    else:
        case = cases.Case("keep_duplicates", pixels, 1313, "KEEP_DUPLICATES: the duplicates workload with the bit "
                          "set, then the turnaround run, and the bit staged, committed, across resets and in commits "
                          "while headers stream")
    cases.preamble(case)
    workload_stretches(case, cases, records, not reference, not reference)
    if reference:
        case.check_counters()
        case.end()
        return case

    append_run(case, cases, turnaround)
    groups = Groups(case, cases)
    case.configure(64, 8)
    bases = {size16: groups.base(size16) for size16 in (False, True)}
    case.add_block(*groups.variant(bases[False], bases[False][0].seeds[:1]), groups.contract)
    case.wait_idle()
    register_checks(case, cases, groups, bases)
    refined_groups(case, cases, groups, bases)
    reset_checks(case, cases, groups, bases)
    passing_commits(case, cases, groups)
    case.configure(64, 8)
    case.check_counters()
    case.end()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--reference", action="store_true",
                        help="write the reference case for release 1.0's RTL instead")
    arguments = parser.parse_args()
    source = arguments.source.resolve()
    cases = load_generator(source)
    cases.CASES = (arguments.out or source / "tests" / "cases").resolve()
    cases.CASES.mkdir(parents=True, exist_ok=True)
    pixels = cases.make_window(17)
    if arguments.out:
        cases.write_window(pixels, cases.CASES / "window.hex")
    case = run_keep_duplicates(cases, pixels, arguments.reference)
    case.write()
    path = cases.CASES / f"{case.name}.hex"
    lines = path.read_text().splitlines()
    lines[0] = f"// made by eco/gen_keep_cases.py from the metal ECO's sources: {case.description}"
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
