"""Capture slots: allocation at a flag, recording of the history and the live samples, release."""

SLOTS = 4
HISTORY = 64
LIVE_SAMPLES = 128
SLOT_SAMPLES = HISTORY + LIVE_SAMPLES
SLOTS_PER_RAM = 2

FREE = "free"
CAPTURING = "capturing"
FULL = "full"


class Slot:
    def __init__(self):
        self.state = FREE
        self.stream = 0
        self.count = 0
        self.p_i = 0
        self.p_q = 0
        self.samples = [0] * SLOT_SAMPLES
        self.words = 0


def write_cycles(live_cycle, requesting):
    # Each RAM writes its lower slot first, one word a cycle, starting the cycle after live.
    cycles = {}
    for slot in requesting:
        first_of_pair = slot % SLOTS_PER_RAM == 0
        partner_requests = (slot ^ 1) in requesting
        delay = 1 if first_of_pair or not partner_requests else 2
        cycles[slot] = live_cycle + delay
    return cycles


def run(results, release_delay):
    """Replays the autocorrelator's live samples and flags in cycle order.

    release_delay is the number of cycles from the offer of a full slot to its release,
    or None for a slot that is never released. Returns the offers in order (cycle, slot,
    stream, count, p_i, p_q, samples) and the cycles in which event_flag_dropped is high.
    """
    events = []
    for result in results:
        events.append((result["live_cycle"], 1, "live", result))
        if result["flag"]:
            events.append((result["flag_cycle"], 0, "flag", result))
    events.sort(key=lambda event: (event[0], event[1]))

    slots = [Slot() for _ in range(SLOTS)]
    releases = {}
    offers = []
    dropped = []

    def advance(cycle):
        # apply the releases due before this cycle
        for due in sorted(list(releases)):
            if due < cycle:
                for slot in releases.pop(due):
                    slots[slot].state = FREE

    for cycle, _, kind, result in events:
        advance(cycle)
        if kind == "flag":
            stream, count, p_i, p_q = result["flag"]
            free = [index for index, slot in enumerate(slots) if slot.state == FREE]
            if not free:
                dropped.append(cycle + 1)
                continue
            slot = slots[free[0]]
            slot.state = CAPTURING
            slot.stream = stream
            slot.count = count
            slot.p_i = p_i
            slot.p_q = p_q
            slot.words = 0
            slot.samples = [0] * SLOT_SAMPLES
            continue

        requesting = [index for index, slot in enumerate(slots)
                      if slot.state == CAPTURING and slot.stream == result["stream"]]
        cycles = write_cycles(cycle, requesting)
        for index in requesting:
            slot = slots[index]
            word = slot.words
            slot.samples[HISTORY + word] = result["sample"]
            if word < HISTORY:
                slot.samples[word] = result["oldest"]
            slot.words += 1
            if slot.words == LIVE_SAMPLES:
                slot.state = FULL
                offer_cycle = cycles[index] + 1
                offers.append((offer_cycle, index, slot.stream, slot.count, slot.p_i, slot.p_q,
                               list(slot.samples)))
                if release_delay is not None:
                    releases.setdefault(offer_cycle + release_delay, []).append(index)
    offers.sort(key=lambda offer: offer[0])
    return offers, dropped
