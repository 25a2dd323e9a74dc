"""Status port under command traffic

Works the interface chapter's rules for the status port (section Command handler and status
timing) cycle by cycle on a free stream: the report queue of four, the grant that takes turns
between responses and reports, and a controller that sends each command header a fixed gap
after the previous response's last word. The reports come from a backlog of end markers popped
4 cycles apart and markers one a slot behind it. The figures of section Reading status during
packet traffic come from this script: python3 -m model.status_rule
"""

import argparse
import sys

QUEUE = 4


def backlog_reports(backlog, behind, first_pop, phase):
    """Arrival cycles of the reports: a backlog popped from first_pop, then one marker a slot,
    the first of them ready phase cycles after the first pop."""
    ready = [first_pop] * backlog + [first_pop + phase + 6 * k for k in range(behind)]
    pops = []
    for cycle in ready:
        pops.append(max(cycle, pops[-1] + 4) if pops else cycle)
    return [pop + 1 for pop in pops]


def run(arrivals, gap, first_header, words, until):
    """Return the lost reports' indices and each response's (header cycle, header seen, last seen)."""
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

    for t in range(until):
        # word in the status register appears on the free stream
        if register_full and t >= written + 2:
            register_full = False
            kind, index, word = held
            if kind == "response":
                if word == 0:
                    responses[index][1] = t
                if word == words - 1:
                    responses[index][2] = t
                    next_header = t + gap

        # handler takes a header 2 cycles after its transfer, response step 2 cycles later
        if responding_from is None and next_header is not None and t >= next_header + 2 and t >= handler_waits_from:
            responding_from = t + 2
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
                held = ("response", len(responses) - 1, response_words)
                response_words += 1
                if response_words == words:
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
            else:
                queue.append([t + 1, arrival, None, None])
            arrival += 1
        queue = [entry for entry in queue if entry[3] is None or entry[3] > t]
    return lost, responses


def loses(arrivals, first_pop, words, gap):
    """True when some alignment of the first header loses a report at this gap."""
    until = arrivals[-1] + 300
    return any(run(arrivals, gap, first_pop - 60 - gap + phase, words, until)[0] for phase in range(gap + 60))


def shortest_gap(bursts, first_pop, words, limit):
    """Least gap at which no burst and no alignment of the first header loses a report, or None."""
    for gap in range(limit):
        if not any(loses(arrivals, first_pop, words, gap) for arrivals in bursts):
            return gap
    return None


def main():
    parser = argparse.ArgumentParser(description="status port under command traffic")
    parser.add_argument("--backlog", type=int, default=20, help="end markers queued when the pops start")
    parser.add_argument("--behind", type=int, default=100, help="markers one a slot behind the backlog")
    parser.add_argument("--limit", type=int, default=400, help="largest gap tried, in cycles")
    args = parser.parse_args()
    first_pop = 1000
    # A marker behind the backlog is pushed no earlier than the cycle after the equalizer's
    # first take frees a queue entry (p0 + 2), and it can be popped 4 cycles after its push.
    phases = range(6, 12)
    bursts = [backlog_reports(args.backlog, args.behind, first_pop, phase) for phase in phases]
    print(f"status_rule: backlog of {args.backlog} end markers, {args.behind} behind it one a slot, "
          f"the first poppable {phases[0]} to {phases[-1]} cycles after the first pop p0")

    # shortest gap by response length
    for words in range(1, 8):
        gap = shortest_gap(bursts, first_pop, words, args.limit)
        shown = f"{gap} cycles" if gap is not None else f"none below {args.limit} cycles"
        print(f"status_rule: responses of {words} words, shortest gap {shown}")

    # the worked case one cycle short of the limit for one-register READs
    gap = shortest_gap(bursts, first_pop, 2, args.limit)
    if gap is None or gap == 0:
        print("status_rule: FAIL, no limit for one-register READs")
        return 1
    found = False
    for phase, arrivals in zip(phases, bursts):
        until = arrivals[-1] + 300
        for offset in range(-gap - 60, 1):
            lost, responses = run(arrivals, gap - 1, first_pop + offset, 2, until)
            if lost:
                print(f"status_rule: gap {gap - 1}, first marker behind poppable in p0 + {phase}, first header in p0 {offset:+d}: "
                      f"report {lost[0] + 1} of the burst lost, {len(lost)} in all")
                found = True
                break
    if not found:
        print(f"status_rule: FAIL, no alignment loses a report at gap {gap - 1}")
        return 1

    # response waits at the limit, from a header's transfer to its response header on the port
    waits = []
    for arrivals in bursts:
        until = arrivals[-1] + 300
        for phase in range(gap + 60):
            _, responses = run(arrivals, gap, first_pop - 60 - gap + phase, 2, until)
            waits += [seen - header for header, seen, _ in responses if seen is not None]
    print(f"status_rule: at gap {gap}, READ response header {min(waits)} to {max(waits)} cycles after its header")
    print("status_rule: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
