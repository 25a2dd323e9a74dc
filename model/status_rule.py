"""Status port under command traffic

Works the interface chapter's rules for the status port (section Command handler and status
timing) cycle by cycle on a free stream: the report queue of four, the grant that takes turns
between responses and reports, and a controller that sends each command header a fixed gap
after the previous response's last word. The end markers that make the reports follow the rules
of sections The data path, FFT engine, Equalizer and Tone port under the marker hold, from every
reachable state of the queue, the markers in flight and the slot phase. The figures of section
Reading status during packet traffic come from this script: python3 -m model.status_rule
"""

import argparse
import itertools
import sys
import time

QUEUE = 4
SLOT = 6
DECISION_PHASE = 2
LATENCY = 32
MARKER_LIMIT = 11
ENGINE_QUEUE = 16
REORDER_MARKERS = 4
POP_SPACING = 4
NEVER = -10 ** 6


def backlog_reports(backlog, behind, first_pop, phase):
    """Arrival cycles of the reports: a backlog popped from first_pop, then one marker a slot,
    the first of them ready phase cycles after the first pop."""
    ready = [first_pop] * backlog + [first_pop + phase + 6 * k for k in range(behind)]
    pops = []
    for cycle in ready:
        pops.append(max(cycle, pops[-1] + 4) if pops else cycle)
    return [pop + 1 for pop in pops]


# end markers under the marker hold

def decision_cycles(phase, start, stop):
    """Phase-2 cycles in [start, stop) when cycle 0 has slot phase phase."""
    first = start + (DECISION_PHASE - phase - start) % SLOT
    return range(first, stop, SLOT)


def reachable_states(phase):
    """Every queue count and set of markers in flight at cycle 0 that a history allows.

    The queue's markers are decided one a slot up to the last phase-2 cycle 33 or more cycles
    before 0 (chain shifted back by 0 or 1 slot), and the equalizer takes nothing before 0. That
    history gives every in-flight decision the lowest queue count it can have, so a state that
    it does not reach is not reachable at all. Queued markers pushed before -2 are at the
    equalizer's head in cycle 0, so their push cycles are kept only up to that."""
    flight_cycles = list(decision_cycles(phase, -LATENCY, 0))
    last_chain = decision_cycles(phase, -LATENCY - SLOT, -LATENCY)[-1]
    states = set()
    for shift in (0, 1):
        for queued in range(ENGINE_QUEUE + 1):
            chain = [last_chain - SLOT * (shift + k) for k in range(queued)][::-1]
            pushes = [cycle + LATENCY for cycle in chain]
            for size in range(len(flight_cycles) + 1):
                for flight in itertools.combinations(flight_cycles, size):
                    if all(queued - sum(1 for push in pushes if push >= r) < MARKER_LIMIT for r in flight):
                        states.add((tuple(max(push, -2) for push in pushes), flight))
    return sorted(states)


def marker_pops(reorder, pushes, flight, phase, equalizer_from, tone_from, horizon, remedy="held"):
    """Pop cycles of the end markers from a state at cycle 0, and the cycles of the decisions
    made from cycle 0 on.

    reorder markers are held in the reorder unit, pushes are the queued markers' push cycles,
    flight the decision cycles of markers on their way. The equalizer takes nothing before
    equalizer_from and the tone port pops nothing before tone_from. From cycle 0 a one-sample
    packet is due every slot, and every phase-2 cycle whose marker hold is 0 sends a marker, up
    to horizon. Merged markers send the whole held count as one marker."""
    push = list(pushes) + [r + LATENCY for r in flight]
    take = []
    pop = [tone_from + POP_SPACING * k for k in range(reorder)]
    decided = []
    due = 0
    pushed = 0
    taken = 0

    def take_next():
        k = len(take)
        cycle = max(push[k] + 2, equalizer_from)
        if k:
            cycle = max(cycle, take[-1] + 1)
        held = k + reorder - REORDER_MARKERS
        if held >= 0:
            cycle = max(cycle, pop[held] + 1)
        take.append(cycle)
        pop.append(max(cycle + 2, pop[-1] + POP_SPACING if pop else tone_from, tone_from))

    for r in decision_cycles(phase, 0, horizon):
        while len(take) < len(push) and push[len(take)] < r:
            take_next()
        while pushed < len(push) and push[pushed] < r:
            pushed += 1
        while taken < len(take) and take[taken] < r:
            taken += 1
        due += 1
        if due and pushed - taken < MARKER_LIMIT:
            push.append(r + LATENCY)
            decided.append(r)
            due = 0 if remedy == "merged" else due - 1
    while len(take) < len(push):
        take_next()
    return pop, decided


def release_cases():
    """Markers in the reorder unit at cycle 0 and the cycle from which the equalizer takes.

    Cycle 0 is the first release. With the reorder unit full the equalizer has no room before
    the pops, so the tone port's release is cycle 0. With it empty the port is free and waits for
    the equalizer's first take in cycle 0. In between, the port pops what the reorder unit holds
    while the equalizer still works on an estimate."""
    cases = [(0, 0)]
    for reorder in range(1, REORDER_MARKERS + 1):
        cases += [(reorder, equalizer_from) for equalizer_from in range(4 * reorder + 5)]
    return cases


def enumerate_patterns(remedy, horizon, progress):
    """Pop patterns, relative to the first pop, with the state that makes each."""
    patterns = {}
    count = 0
    for phase in range(SLOT):
        states = reachable_states(phase)
        for reorder, equalizer_from in release_cases():
            for pushes, flight in states:
                pops, decided = marker_pops(reorder, pushes, flight, phase, equalizer_from, 0, horizon, remedy)
                first = pops[0]
                key = tuple(p - first for p in pops)
                if key not in patterns:
                    patterns[key] = dict(phase=(phase + first) % SLOT, reorder=reorder, queued=len(pushes),
                                         pushes=[p - first for p in pushes], flight=[r - first for r in flight],
                                         equalizer_from=equalizer_from - first, decided=[r - first for r in decided])
                count += 1
        progress(f"slot phase {phase} of cycle 0: {len(states)} reachable queue states, {count} cases, "
                 f"{len(patterns)} distinct pop patterns so far")
    return patterns, count


def stretch(pops):
    """Pops in the first run 4 cycles apart."""
    run = 1
    while run < len(pops) and pops[run] - pops[run - 1] == POP_SPACING:
        run += 1
    return run


def pareto(patterns, length):
    """Patterns that no other pattern beats at every one of the first length pops."""
    kept = []
    for key in sorted(patterns, key=lambda k: sum(k[:length])):
        if not any(all(a <= b for a, b in zip(other[:length], key[:length])) for other in kept):
            kept.append(key)
    return kept


# status port

def run(arrivals, gap, first_header, words, until, step=2, stop_at_loss=False, start=None):
    """Return the lost reports' indices and each response's (header cycle, header seen, last seen).

    words is a response length, or a list of lengths by response (the last repeats), and gap
    likewise. step is the response step's delay after the header take: 2, or 10 for a RESTART."""
    lengths = words if isinstance(words, list) else [words]
    gaps = gap if isinstance(gap, list) else [gap]
    steps = step if isinstance(step, list) else [step]
    lost = []
    queue = []
    responses = []
    next_header = first_header
    handler_waits_from = 0
    responding_from = None
    response_words = 0
    owner = None
    free_from = 0
    write_from = 0
    report_turn = True
    register_full = False
    written = 0
    held = None
    current = None
    arrival = 0
    if start is None:
        start = 0
    while arrival < len(arrivals) and arrivals[arrival] < start:
        arrival += 1

    for t in range(start, until):
        # word in the status register appears on the free stream
        if register_full and t >= written + 2:
            register_full = False
            kind, index, word = held
            if kind == "response":
                size = lengths[min(index, len(lengths) - 1)]
                if word == 0:
                    responses[index][1] = t
                if word == size - 1:
                    responses[index][2] = t
                    next_header = t + gaps[min(index, len(gaps) - 1)]

        # handler takes a header 2 cycles after its transfer
        if responding_from is None and next_header is not None and t >= next_header + 2 and t >= handler_waits_from:
            responding_from = t + steps[min(len(responses), len(steps) - 1)]
            response_words = 0
            responses.append([next_header, None, None])
            next_header = None

        # grant in turns
        queued = sum(1 for entry in queue if entry[0] <= t)
        responding = responding_from is not None and t >= responding_from
        if owner is None and t >= free_from:
            if responding and (not report_turn or queued == 0):
                owner, report_turn = "response", True
                write_from = t + 1
            elif queued > 0:
                owner, report_turn = "report", False
                write_from = t + 1
                current = queue[0]
                current[2] = 0

        # write the granted packet's next word
        if owner is not None and t >= write_from and not register_full:
            register_full, written = True, t
            write_from = t + 1
            if owner == "response":
                index = len(responses) - 1
                held = ("response", index, response_words)
                response_words += 1
                if response_words == lengths[min(index, len(lengths) - 1)]:
                    owner, free_from = None, t + 1
                    responding_from = None
                    handler_waits_from = t + 1
            else:
                held = ("report", current[1], current[2])
                current[2] += 1
                if current[2] == 2:
                    current[3] = t
                    owner, free_from = None, t + 1

        # reports arriving in t, a report that leaves in t counted as gone
        while arrival < len(arrivals) and arrivals[arrival] == t:
            if sum(1 for entry in queue if entry[0] <= t and entry[3] != t) >= QUEUE:
                lost.append(arrival)
                if stop_at_loss:
                    return lost, responses
            else:
                queue.append([t + 1, arrival, None, None])
            arrival += 1
        queue = [entry for entry in queue if entry[3] is None or entry[3] > t]
    return lost, responses


def alignments(first_pop, gap):
    """First header cycles that cover every alignment of a train at this gap with the burst."""
    return range(first_pop - 60 - gap, first_pop)


def loses(arrivals, first_pop, words, gap):
    """True when some alignment of the first header loses a report at this gap."""
    until = arrivals[-1] + 300
    start = first_pop - 70 - (gap if isinstance(gap, int) else max(gap))
    width = gap if isinstance(gap, int) else max(gap)
    return any(run(arrivals, gap, header, words, until, stop_at_loss=True, start=start)[0]
               for header in alignments(first_pop, width))


def shortest_gap(bursts, first_pop, words, limit):
    """Least gap at which no burst and no alignment of the first header loses a report, or None."""
    for gap in range(limit):
        if not any(loses(arrivals, first_pop, words, gap) for arrivals in bursts):
            return gap
    return None


def shortest_gap_from(bursts, first_pop, words, limit, low):
    """Least gap at which nothing is lost, searched up from low and then down while the gap below
    loses nothing either."""
    gap = low
    while gap < limit and any(loses(arrivals, first_pop, words, gap) for arrivals in bursts):
        gap += 1
    if gap >= limit:
        return None
    while gap > 0 and not any(loses(arrivals, first_pop, words, gap - 1) for arrivals in bursts):
        gap -= 1
    return gap


def arrivals_of(pattern, first_pop, behind):
    """Report arrivals of a pop pattern, extended by one pop a slot up to behind more pops."""
    pops = [first_pop + p for p in pattern]
    while len(pops) < stretch(pattern) + behind:
        pops.append(pops[-1] + SLOT)
    return [p + 1 for p in pops]


def main():
    parser = argparse.ArgumentParser(description="status port under command traffic")
    parser.add_argument("--markers", choices=("held", "merged", "free"), default="held",
                        help="held markers (this release), merged markers, or free markers (release 1.6)")
    parser.add_argument("--backlog", type=int, default=20, help="free markers: end markers queued when the pops start")
    parser.add_argument("--behind", type=int, default=100, help="markers one a slot behind the backlog")
    parser.add_argument("--first", type=int, default=6,
                        help="free markers: first marker behind poppable this many to 5 more cycles after p0")
    parser.add_argument("--limit", type=int, default=400, help="largest gap tried, in cycles")
    args = parser.parse_args()
    began = time.monotonic()

    def progress(text):
        print(f"status_rule: [{time.monotonic() - began:5.1f} s] {text}", flush=True)

    first_pop = 1000
    if args.markers == "free":
        phases = range(args.first, args.first + 6)
        bursts = [backlog_reports(args.backlog, args.behind, first_pop, phase) for phase in phases]
        progress(f"free markers: backlog of {args.backlog} end markers, {args.behind} behind it one a slot, "
                 f"the first poppable {phases[0]} to {phases[-1]} cycles after the first pop p0")
        cases = [(f"first marker behind poppable in p0 + {phase}", arrivals) for phase, arrivals in zip(phases, bursts)]
    else:
        patterns, count = enumerate_patterns(args.markers, 240, progress)
        front = pareto(patterns, 40)
        longest = sorted(patterns, key=lambda key: (-stretch(key), key))
        candidates = front + [key for key in longest[:24] if key not in front]
        progress(f"{args.markers} markers: {count} cases, {len(patterns)} pop patterns, {len(front)} not beaten "
                 f"at every one of the first 40 pops by another, longest run of pops 4 cycles apart "
                 f"{stretch(longest[0])} pops, p0 to p0 + {longest[0][stretch(longest[0]) - 1]}")

        # one-register READs through the strongest patterns
        ranked = []
        for key in candidates:
            gap = shortest_gap_from([arrivals_of(key, first_pop, args.behind)], first_pop, 2, args.limit, 30)
            ranked.append((gap if gap is not None else args.limit, key))
        ranked.sort(key=lambda item: (-item[0], -stretch(item[1])))
        progress(f"one-register READs through the {len(candidates)} strongest patterns, the five that need the longest gap:")
        for gap, key in ranked[:5]:
            progress(f"  gap {gap}: {describe_pattern(key)}, {describe_state(patterns[key])}")
        worst_gap = ranked[0][0]
        worst = [key for gap, key in ranked if gap == worst_gap]
        cases = [(describe_pattern(key), arrivals_of(key, first_pop, args.behind)) for key in worst]
        bursts = [arrivals for _, arrivals in cases]

    # shortest gap by response length
    table = {}
    low = 0
    for words in range(1, 8):
        gap = shortest_gap_from(bursts, first_pop, words, args.limit, low)
        table[words] = gap
        if gap is not None:
            low = gap
        shown = f"{gap} cycles" if gap is not None else f"none below {args.limit} cycles"
        progress(f"responses of {words} words, shortest gap {shown}")

    # the worked case one cycle short of the limit for one-register READs
    gap = table[2]
    if gap is None or gap == 0:
        progress("FAIL, no limit for one-register READs")
        return 1
    above = [g for g in range(gap + 1, gap + 13) if any(loses(arrivals, first_pop, 2, g) for arrivals in bursts)]
    if above:
        progress(f"FAIL, one-register READs lose reports again at gaps {above}")
        return 1
    progress(f"one-register READs lose nothing at gaps {gap} to {gap + 12}")
    found = False
    for name, arrivals in cases:
        until = arrivals[-1] + 300
        for header in alignments(first_pop, gap - 1):
            lost, responses = run(arrivals, gap - 1, header, 2, until, start=first_pop - 70 - gap)
            if lost:
                headers = ", ".join(f"p0 {h - first_pop:+d}" for h, _, _ in responses[:6])
                progress(f"gap {gap - 1}, {name}: first READ header in p0 {header - first_pop:+d}, "
                         f"report {lost[0] + 1} of the burst (arriving in p0 + {arrivals[lost[0]] - first_pop}) "
                         f"lost, {len(lost)} in all; READ headers in {headers}")
                found = True
                break
        if found:
            break
    if not found:
        progress(f"FAIL, no alignment loses a report at gap {gap - 1}")
        return 1

    # response waits at the limit, from a header's transfer to its response header on the port
    waits = []
    for arrivals in bursts:
        until = arrivals[-1] + 300
        for header in alignments(first_pop, gap):
            _, responses = run(arrivals, gap, header, 2, until, start=first_pop - 70 - gap)
            waits += [seen - sent for sent, seen, _ in responses if seen is not None]
    progress(f"at gap {gap}, READ response header {min(waits)} to {max(waits)} cycles after its header")

    # a RESTART in the train, reports from pops in its restart cycles on dropped
    acks = []
    for arrivals in bursts:
        until = arrivals[-1] + 300
        for position in range(1, 6):
            for header in alignments(first_pop, gap):
                _, responses = run(arrivals, gap, header, [2] * position + [1], until,
                                   step=[2] * position + [10], start=first_pop - 70 - gap)
                if len(responses) <= position:
                    continue
                sent = responses[position][0]
                taken = max(r[0] for r in responses[position:position + 1]) + 2
                kept = [a for a in arrivals if a - 1 < taken + 2]
                _, again = run(kept, gap, header, [2] * position + [1], until,
                               step=[2] * position + [10], start=first_pop - 70 - gap)
                if len(again) > position and again[position][1] is not None:
                    acks.append(again[position][1] - again[position][0])
    if acks:
        progress(f"at gap {gap}, RESTART ACK {min(acks)} to {max(acks)} cycles after its header")
    else:
        progress("FAIL, no RESTART reached its ACK")
        return 1

    # a mixed train, a two-register READ among one-register READs at the 2-word gap
    if table[3] is not None:
        mixed_lost = 0
        for arrivals in bursts:
            until = arrivals[-1] + 300
            for position in range(0, 6):
                words = [2] * position + [3, 2]
                gaps = [gap] * position + [table[3], gap]
                if loses(arrivals, first_pop, words, gaps):
                    mixed_lost += 1
        progress(f"a two-register READ at gap {table[3]} among one-register READs at {gap}, as response 1 to 6 "
                 f"of the train: some alignment loses a report in {mixed_lost} of {6 * len(bursts)} cases")

    progress(f"done in {time.monotonic() - began:.1f} s")
    return 0


def describe(cycles):
    return ", ".join(f"p0 {c:+d}" for c in cycles) if cycles else "none"


def describe_pattern(key):
    run_length = stretch(key)
    behind = f", then pops from p0 + {key[run_length]}" if len(key) > run_length else ""
    return f"{run_length} pops 4 apart from p0 to p0 + {key[run_length - 1]}{behind}"


def describe_state(info):
    return (f"{info['reorder']} markers in the reorder unit and {info['queued']} queued, in flight decided in "
            f"{describe(info['flight'])}, equalizer takes from p0 {info['equalizer_from']:+d}, slot phase of p0 "
            f"{info['phase']}, decisions from p0 {info['decided'][0]:+d}")


if __name__ == "__main__":
    sys.exit(main())
