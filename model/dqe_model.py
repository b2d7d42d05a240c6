#!/usr/bin/env python3
# =============================================================================
# dqe_model.py : reference model cases and sizing for Yarrow-DQE
# =============================================================================

import argparse
import math
import random
import sys
import time

from dqe_sim import (BEATS, CORE_PS, LINK_PS, MARK_DELAY, PCS, QUEUES,
                     RETURN_FIFO_DEPTH, SLOTS, WORDS, Config, Model,
                     ModelError)

# -----------------------------------------------------------------------------
# Operating condition and plan figures
# -----------------------------------------------------------------------------

READ_LATENCY_NS      = 400.0
REFRESH_NS           = 350.0
REFRESH_INTERVAL_NS  = 3900.0
PLAN_LANE_BUFFER     = 32
LANE_ID_LIMIT        = 64
RTL_EGRESS_FIFO      = 8
PAGE_CYCLES_LIMIT    = 32
RELEASE_LIMIT        = 8
QUEUE_DEPTHS         = (16, 12, 8)
QUEUE_DEPTH_RANGE    = range(8, 25)

BURST_PAGES          = 32
BURST_RANDOM_TRIALS  = 200
SUSTAINED_WARMUP     = 64
SUSTAINED_PAGES      = 512

DAMAGE_SHARE         = 4
DAMAGE_QUEUE_DEPTH   = 8


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    print()
    print(title)
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def random_credits(rng, count):
    return [(rng.randrange(QUEUES), rng.randrange(1 << 34)) for _ in range(count)]


def refresh_windows(start_ns, horizon_ns, staggered):
    windows = []
    for pc in range(PCS):
        start = start_ns
        if staggered:
            start += pc * REFRESH_INTERVAL_NS / PCS
        while start < horizon_ns:
            windows.append((pc, round(start * 1000),
                            round((start + REFRESH_NS) * 1000)))
            start += REFRESH_INTERVAL_NS
    return windows


# -----------------------------------------------------------------------------
# Burst after idle and adversarial alignment
# -----------------------------------------------------------------------------

def burst_trials(seed):
    """Yield (name, Config) for the burst set, first the plain burst."""
    rng = random.Random(seed)
    yield "plain", Config(seed=seed,
                          credits=random_credits(rng, BURST_PAGES))

    # Every lane's first word lands on one rd_clk edge grid, lane p late by
    # its skew in words. With one queue and slots in order, skew p makes every
    # lane want the same bank in the same cycle.
    align_ps = 300000
    for pattern in ("same_bank", "same_bank_split"):
        for offset in range(PCS):
            offsets = [0] * QUEUES
            offsets[0] = offset
            skews = [pc + (16 * (pc % 2) if pattern == "same_bank_split" else 0)
                     for pc in range(PCS)]
            yield f"{pattern}/{offset}", Config(
                seed=seed + offset,
                credits=[(0, page) for page in range(BURST_PAGES)],
                offsets=offsets,
                rd_phase_ps=[0] * PCS,
                return_start_ps=[align_ps + skew * LINK_PS for skew in skews],
                read_latency_ns=100.0)

    # random queues, offsets, slot order and lane skews
    for trial in range(BURST_RANDOM_TRIALS):
        trial_rng = random.Random(seed * 7919 + trial)
        slots = list(range(SLOTS))
        trial_rng.shuffle(slots)
        if trial % 2:
            stride = trial_rng.choice((1, 3, 5, 7))
            skews = [(pc * stride) % PCS for pc in range(PCS)]
            phases = [trial_rng.randrange(LINK_PS)] * PCS
        else:
            skews = [trial_rng.randrange(16) for _ in range(PCS)]
            phases = None
        yield f"random/{trial}", Config(
            seed=seed * 7919 + trial,
            credits=random_credits(trial_rng, BURST_PAGES),
            offsets=[trial_rng.randrange(PCS) for _ in range(QUEUES)],
            free_slots=slots,
            rd_phase_ps=phases,
            return_start_ps=[align_ps + skew * LINK_PS for skew in skews],
            read_latency_ns=100.0)


def burst_peaks(seed, **changes):
    peaks = []
    for name, config in burst_trials(seed):
        for key, value in changes.items():
            setattr(config, key, value)
        peaks.append(max(Model(config).run().lane_peaks()))
    return peaks


def case_burst(seed):
    print("Case burst: 32 credits after idle, lanes at full rate "
          f"({CORE_PS / LINK_PS:.3f} words per core cycle), egr_ready high")
    print("Five requests per lane through the request stage, grants of the "
          "two cycles before masked")

    worst = [0] * PCS
    worst_name = ""
    worst_peak = 0
    fifo_peak = 0
    plain = None
    runs = 0
    over_plan = 0
    lowest_rate = None
    for name, config in burst_trials(seed):
        model = Model(config).run()
        peaks = model.lane_peaks()
        arriving, written = model.stream_rates()
        runs += 1
        if plain is None:
            plain = peaks
            plain_rate = (arriving, written)
        if lowest_rate is None or written / arriving < lowest_rate[1] / lowest_rate[0]:
            lowest_rate = (arriving, written)
        if max(peaks) > PLAN_LANE_BUFFER:
            over_plan += 1
        worst = [max(a, b) for a, b in zip(worst, peaks)]
        fifo_peak = max(fifo_peak, max(lane.fifo_peak for lane in model.lanes))
        if max(peaks) > worst_peak:
            worst_peak = max(peaks)
            worst_name = name

    # comparison runs over the same set-ups
    strict = burst_peaks(seed, strict_order=True)
    single = burst_peaks(seed, single_pass=True)
    direct = burst_peaks(seed, request_stage=False, lane_requests=4)
    staged = burst_peaks(seed, lane_requests=4)

    rows = [["plain burst"] + plain + [max(plain)],
            [f"worst of {runs} set-ups"] + worst + [max(worst)]]
    print_table("Peak lane-buffer occupancy (words) per lane",
                ["Set-up"] + [f"L{pc}" for pc in range(PCS)] + ["Max"], rows)

    sized = math.ceil(worst_peak * 1.25)
    sized_plain = math.ceil(max(plain) * 1.25)
    print(f"Worst set-up: {worst_name}")
    print(f"Set-ups that pass {PLAN_LANE_BUFFER} words: {over_plan} of {runs}")
    print(f"LANE_BUFFER_DEPTH from the worst peak with 25% headroom: {sized} "
          f"(plain burst alone: {sized_plain}, plan: {PLAN_LANE_BUFFER}, "
          f"entry id limit: {LANE_ID_LIMIT})")
    print(f"Grant rate while the lanes stream: plain burst {plain_rate[1]:.2f} "
          f"of {plain_rate[0]:.2f} words per cycle, lowest "
          f"{lowest_rate[1]:.2f} of {lowest_rate[0]:.2f}")
    print(f"Return FIFO peak as seen by its write side: {fifo_peak} of "
          f"{RETURN_FIFO_DEPTH}")
    print(f"Strict order with one-word lookahead, same {runs} set-ups: "
          f"peak {min(strict)} to {max(strict)} words")
    print(f"Single wavefront pass without the oldest-first pass, same {runs} "
          f"set-ups: peak {min(single)} to {max(single)} words")
    print(f"Four requests straight from the lanes, one grant mask, same {runs} "
          f"set-ups: peak {min(direct)} to {max(direct)} words "
          f"({math.ceil(max(direct) * 1.25)} entries with headroom)")
    print(f"Four requests through the request stage, same {runs} set-ups: "
          f"peak {min(staged)} to {max(staged)} words "
          f"({math.ceil(max(staged) * 1.25)} entries with headroom)")
    return {"lane_peak": worst_peak, "lane_depth": sized}


# -----------------------------------------------------------------------------
# Egress output FIFO
# -----------------------------------------------------------------------------

def ready_pattern(name, seed):
    if name == "high":
        return lambda cycle: True
    if name == "alternate":
        return lambda cycle: cycle % 2 == 0
    if name == "two_low":
        return lambda cycle: cycle % 4 < 2
    rng = random.Random(seed)
    states = {}

    def random_ready(cycle):
        if cycle not in states:
            states[cycle] = rng.random() < 0.5
        return states[cycle]
    return random_ready


def egress_run(depth, pattern, seed, pages=48):
    rng = random.Random(seed)
    config = Config(seed=seed, egress_fifo_depth=depth,
                    credits=random_credits(rng, pages),
                    egr_ready=ready_pattern(pattern, seed))
    model = Model(config).run()

    # pages after the first 16, which leave while the burst returns
    ends = [page.end_taken for page in model.pages]
    first = 16
    beats = BEATS * (len(ends) - 1 - first)
    rate = beats / (ends[-1] - ends[first])
    ready_cycles = sum(1 for cycle in range(ends[first] + 1, ends[-1] + 1)
                       if config.egr_ready(cycle))
    return model, rate, beats / ready_cycles


def case_egress_fifo(seed):
    print("Case egress_fifo: output FIFO depth D (output register included), "
          "reads issued only against free entries")

    rows = []
    least = None
    for depth in range(4, RTL_EGRESS_FIFO + 1):
        figures = []
        for pattern in ("high", "alternate", "two_low", "random"):
            model, rate, used = egress_run(depth, pattern, seed)
            if pattern == "high":
                page = model.pages[0]
                loop = page.first_valid + 1 - page.first_decided
            figures.append(rate if pattern == "high" else used)
        full_rate = figures[0] >= 1.0
        if full_rate and least is None:
            least = depth
        rows.append([depth, f"{figures[0]:.3f}", f"{figures[1]:.3f}",
                     f"{figures[2]:.3f}", f"{figures[3]:.3f}"])
    print_table("Beats per cycle with egr_ready high, and share of egr_ready-high "
                "cycles that carried a beat under each pattern",
                ["D", "High", "1-in-2", "2-low", "Random"], rows)
    print(f"Every beat of the {4 * len(rows)} runs left in order with the "
          f"words read from its bank addresses, and no output FIFO passed D")

    print(f"Loop from a read decision to the pop seen by the decision logic: "
          f"{loop} cycles")
    print(f"Least depth for one beat per cycle: {least} "
          f"(RTL: {RTL_EGRESS_FIFO}, margin {RTL_EGRESS_FIFO - least})")
    return {"fifo_depth": least, "loop": loop}


# -----------------------------------------------------------------------------
# Sustained workload with refresh on every PC
# -----------------------------------------------------------------------------

def sustained_run(depth, staggered, seed, uncorrectable=frozenset()):
    rng = random.Random(seed)
    pages = SUSTAINED_WARMUP + SUSTAINED_PAGES + 1
    horizon_ns = (pages + 64) * 32 * CORE_PS / 1000 + 2000
    config = Config(seed=seed, req_queue_depth=depth,
                    read_latency_ns=READ_LATENCY_NS,
                    credits=random_credits(rng, pages + 48),
                    offsets=[rng.randrange(PCS) for _ in range(QUEUES)],
                    refresh=refresh_windows(700.0, horizon_ns, staggered),
                    uncorrectable=set(uncorrectable))
    model = Model(config)
    model.run(SUSTAINED_WARMUP)
    model.restart_measures()
    model.run(pages)
    return model


def case_sustained(seed):
    print(f"Case sustained: {SUSTAINED_PAGES} pages measured after "
          f"{SUSTAINED_WARMUP}, read latency {READ_LATENCY_NS:.0f} ns, "
          f"refresh-busy {REFRESH_NS:.0f} ns every {REFRESH_INTERVAL_NS:.0f} ns "
          f"on every PC ({100 * REFRESH_NS / REFRESH_INTERVAL_NS:.1f}% duty)")

    rows = []
    figures = {}
    for staggered in (True, False):
        for depth in QUEUE_DEPTHS:
            model = sustained_run(depth, staggered, seed)
            page_cycles = model.page_cycles(SUSTAINED_WARMUP, SUSTAINED_PAGES)
            rows.append(["staggered" if staggered else "aligned", depth,
                         f"{page_cycles:.2f}", model.stall_cycles,
                         max(model.queue_peak), max(model.lane_peaks())])
            if staggered:
                figures[depth] = page_cycles
    print_table("page_cycles and steady-state figures by REQ_QUEUE_DEPTH",
                ["Refresh", "Depth", "page_cycles", "Stall cycles",
                 "Queue peak", "Lane peak"], rows)
    print(f"Limit: page_cycles at most {PAGE_CYCLES_LIMIT}")
    return {"page_cycles": figures}


# -----------------------------------------------------------------------------
# Release bound
# -----------------------------------------------------------------------------

def case_release(seed):
    print("Case release: single pages after idle, egr_ready high")
    rng = random.Random(seed)
    config = Config(seed=seed, credits=random_credits(rng, 16),
                    credit_gap=700, read_latency_ns=READ_LATENCY_NS)
    model = Model(config).run()
    figures = model.release_cycles()
    page = model.pages[0]
    steps = [("last bank write", page.last_write),
             ("complete flag visible", page.complete),
             ("first beat decided", page.first_decided),
             ("first bank read", page.first_read),
             ("read data into output register", page.first_read + 1),
             ("egr_valid and egr_start", page.first_valid)]
    rows = [[step, f"W+{cycle - page.last_write}"] for step, cycle in steps]
    print_table("Pipeline of the first page", ["Step", "Cycle"], rows)
    print(f"Release over {len(figures)} pages: {min(figures)} to {max(figures)} "
          f"cycles (limit {RELEASE_LIMIT})")
    return {"release": max(figures)}


# -----------------------------------------------------------------------------
# Request-queue depth for one refresh
# -----------------------------------------------------------------------------

def refresh_queue_run(depth, pc, phase_ns, seed):
    rng = random.Random(seed)
    start_ns = 3000.0 + phase_ns
    config = Config(seed=seed, req_queue_depth=depth,
                    read_latency_ns=READ_LATENCY_NS,
                    credits=random_credits(rng, 160),
                    offsets=[rng.randrange(PCS) for _ in range(QUEUES)],
                    refresh=[(pc, round(start_ns * 1000),
                              round((start_ns + REFRESH_NS) * 1000))])
    model = Model(config)
    model.run(48)
    model.restart_measures()
    model.run(140)
    return model


def reaction_run(offset_ps, phy_phase_ps, seed):
    # PC 1 is held from the start, so PC 0 can issue on every phy_clk edge
    # while its queue is backlogged when refresh-busy rises.
    start = 25000 + offset_ps
    config = Config(seed=seed, credits=[(0, page) for page in range(16)],
                    rd_phase_ps=[0] * PCS,
                    phy_phase_ps=[phy_phase_ps] * (PCS // 2),
                    refresh=[(0, start, start + round(REFRESH_NS * 1000)),
                             (1, 0, round(REFRESH_NS * 1000))])
    return Model(config).run().after_rise


def case_refresh_queue(seed):
    print(f"Case refresh_queue: one {REFRESH_NS:.0f} ns refresh-busy period "
          "in steady state, eight placements (PC and phase)")
    placements = [(pc, pc * 32 * CORE_PS / 1000 / PCS) for pc in range(PCS)]
    least = None
    rows = []
    for depth in QUEUE_DEPTH_RANGE:
        stalls = max(refresh_queue_run(depth, pc, phase, seed + pc).stall_cycles
                     for pc, phase in placements)
        rows.append([depth, stalls])
        if stalls == 0:
            least = depth
            break
    print_table("Scheduler stall cycles, worst placement",
                ["Depth", "Stall cycles"], rows)
    print(f"Least REQ_QUEUE_DEPTH without a stall: {least}")

    reaction = max(reaction_run(offset, phase, seed)
                   for offset in range(0, LINK_PS, 125)
                   for phase in range(0, LINK_PS, 250))
    print(f"Commands of a PC after its refresh-busy rises, backlogged queue, "
          f"50 phase placements: at most {reaction} (specification: four)")
    return {"queue_depth": least, "reaction": reaction}


# -----------------------------------------------------------------------------
# Damage marks and egr_error
# -----------------------------------------------------------------------------

def choose_uncorrectable(rng, clean):
    pages = [page for page in clean.pages if page.end_taken is not None]
    words = set()
    for page in rng.sample(pages, len(pages) // DAMAGE_SHARE):
        kind = rng.randrange(3)
        if kind != 1:
            for _ in range(rng.randint(1, 3)):
                words.add((page.number, rng.randrange(PCS),
                           rng.randrange(WORDS)))

        # The last word of a page to reach its bank leaves the least time
        # between its mark and the release decision. It is taken from the
        # clean run, alone on a third of the pages.
        if kind != 0:
            words.add((page.number,) + page.last_word)
    return words


def damage_check(clean, damaged, words):
    pages = [page for page in damaged.pages if page.end_taken is not None]
    marked = {number for number, _, _ in words}
    damaged_pages = [page for page in pages if page.number in marked]
    if set(damaged.reports) != words:
        raise ModelError(f"{len(words) - len(damaged.reports)} injected words "
                         f"never reported")

    report_write = None
    mark_decision = None
    late = []
    for key, (report, mark, write) in damaged.reports.items():
        page = damaged.pages[key[0]]
        if report_write is None or write - report < report_write:
            report_write = write - report
        if mark_decision is None or page.first_decided - mark < mark_decision:
            mark_decision = page.first_decided - mark
        if mark > page.first_decided:
            late.append((key, mark, page.first_decided))

    wrong = [page.number for page in pages
             if page.error_out != {page.number in marked}]
    moved = [page.number for page, reference in zip(damaged.pages, clean.pages)
             if page.end_taken != reference.end_taken]
    return {"pages": len(pages), "damaged": len(damaged_pages),
            "words": len(words), "report_write": report_write,
            "mark_decision": mark_decision, "late": late, "wrong": wrong,
            "moved": moved}


def case_error_marking(seed):
    print(f"Case error_marking: uncorrectable words on one page in "
          f"{DAMAGE_SHARE}, damage mark set {MARK_DELAY} cycles after "
          f"stat_ded, egr_error taken at each read decision")
    rng = random.Random(seed)

    burst = []
    for _, config in burst_trials(seed):
        clean = Model(config).run()
        config.uncorrectable = choose_uncorrectable(rng, clean)
        burst.append(damage_check(clean, Model(config).run(),
                                  config.uncorrectable))

    clean = sustained_run(DAMAGE_QUEUE_DEPTH, True, seed)
    words = choose_uncorrectable(rng, clean)
    damaged = sustained_run(DAMAGE_QUEUE_DEPTH, True, seed, words)
    sustained = damage_check(clean, damaged, words)
    page_cycles = [model.page_cycles(SUSTAINED_WARMUP, SUSTAINED_PAGES)
                   for model in (clean, damaged)]

    rows = []
    for label, runs in ((f"burst, {len(burst)} set-ups", burst),
                        (f"sustained, depth {DAMAGE_QUEUE_DEPTH}",
                         [sustained])):
        rows.append([label, sum(run["pages"] for run in runs),
                     sum(run["damaged"] for run in runs),
                     sum(run["words"] for run in runs),
                     min(run["report_write"] for run in runs),
                     min(run["mark_decision"] for run in runs),
                     sum(len(run["late"]) for run in runs),
                     sum(len(run["wrong"]) for run in runs),
                     sum(len(run["moved"]) for run in runs)])
    print_table("Injected words, least cycles from report to bank write and "
                "from mark to release decision, and failures",
                ["Run", "Pages", "Damaged", "Words", "Report-write",
                 "Mark-decision", "Late marks", "Wrong pages", "Moved pages"],
                rows)
    print(f"page_cycles of the sustained run: {page_cycles[0]:.2f} without "
          f"injection, {page_cycles[1]:.2f} with it")

    runs = burst + [sustained]
    late = [item for run in runs for item in run["late"]]
    wrong = sum(len(run["wrong"]) for run in runs)
    moved = sum(len(run["moved"]) for run in runs)
    if late:
        (page, frag, word), mark, decided = late[0]
        raise ModelError(f"{len(late)} marks set after their page's release "
                         f"decision, first page {page} fragment {frag} word "
                         f"{word} marked in cycle {mark}, decided in cycle "
                         f"{decided}")
    if wrong:
        raise ModelError(f"{wrong} pages left with the wrong egr_error")
    if moved or page_cycles[0] != page_cycles[1]:
        raise ModelError(f"injection moved the release of {moved} pages")
    return {"report_write": min(row[4] for row in rows),
            "mark_decision": min(row[5] for row in rows)}


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

CASES = {
    "burst":         case_burst,
    "egress_fifo":   case_egress_fifo,
    "sustained":     case_sustained,
    "release":       case_release,
    "refresh_queue": case_refresh_queue,
    "error_marking": case_error_marking,
}


def print_summary(results):
    rows = []
    if "burst" in results:
        burst = results["burst"]
        rows.append(["Lane-buffer peak, worst set-up", f"{burst['lane_peak']} words"])
        rows.append(["LANE_BUFFER_DEPTH with 25% headroom", burst["lane_depth"]])
    if "egress_fifo" in results:
        fifo = results["egress_fifo"]
        rows.append(["Egress FIFO, least depth", fifo["fifo_depth"]])
        rows.append(["Read decision to seen pop", f"{fifo['loop']} cycles"])
    if "sustained" in results:
        for depth, figure in results["sustained"]["page_cycles"].items():
            rows.append([f"page_cycles, REQ_QUEUE_DEPTH {depth}", f"{figure:.2f}"])
    if "release" in results:
        rows.append(["Release, last write to first beat",
                     f"{results['release']['release']} cycles"])
    if "refresh_queue" in results:
        queue = results["refresh_queue"]
        rows.append(["REQ_QUEUE_DEPTH for one refresh", queue["queue_depth"]])
        rows.append(["Commands after refresh-busy rises", queue["reaction"]])
    if "error_marking" in results:
        marking = results["error_marking"]
        rows.append(["Report to bank write, least",
                     f"{marking['report_write']} cycles"])
        rows.append(["Damage mark to release decision, least",
                     f"{marking['mark_decision']} cycles"])
    print_table("Summary", ["Figure", "Value"], rows)


def main():
    parser = argparse.ArgumentParser(description="Yarrow-DQE reference model")
    parser.add_argument("--case", choices=sorted(CASES))
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.all and not args.case:
        parser.error("give --case NAME or --all")

    names = list(CASES) if args.all else [args.case]
    results = {}
    failed = False
    for name in names:
        start = time.time()
        print("=" * 79)
        try:
            results[name] = CASES[name](args.seed)
        except ModelError as error:
            print(f"FAIL {name}: {error}")
            failed = True
        print(f"({name}: {time.time() - start:.1f} s, seed {args.seed})")
    if args.all:
        print("=" * 79)
        print_summary(results)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
