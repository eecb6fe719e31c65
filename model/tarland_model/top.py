"""Whole-block model of Tarland-SYNC: the unit models joined as the ports see them."""

from . import autocorr, capture, header, polar, rate, refine

# HEADER PATH


def header_bits(size):
    return rate.PAYLOAD_BITS[size]


def decode_block(block):
    """Format word and result of one complete header block, decoded at both sizes."""
    coded = header.coded_llrs(block)
    regions = rate.header_regions(coded)
    nonzero = header.nonzero_llrs(coded)
    enough = nonzero >= header.NONZERO_LLR_MINIMUM
    bits, results, passes = polar.decode_both(regions[0], regions[1], enough)
    result = dict(results[bits])
    result["size"] = 0 if bits == 40 else 1
    result["header_bits"] = bits
    result["nonzero_llrs"] = nonzero
    result["crc_pass"] = passes[bits]
    result["passes"] = passes
    result["both"] = results
    return polar.format_word(results[bits], bits, block.tag, enough), result


class HeaderPath:
    """Framing, LLRs, rate recovery and decoding in transfer order."""

    def __init__(self):
        self.framer = header.Framer()
        self.headers = 0
        self.crc_failures = 0
        self.results = []

    def reset(self):
        self.framer = header.Framer()
        self.headers = 0
        self.crc_failures = 0

    @property
    def descriptor_errors(self):
        return self.framer.descriptor_errors

    @property
    def cuts(self):
        return self.framer.cuts

    def push(self, word, llr_shift):
        """Take one accepted transfer and return the format word that it completes, if any."""
        block = self.framer.push(word, llr_shift)
        if block is None:
            return None
        word, result = decode_block(block)
        self.headers += 1
        self.results.append(result)
        if not result["crc_pass"]:
            self.crc_failures += 1
        return word


# SYNC PATH

REFINEMENT_FIXED = 162          # refinement cycles besides the DFT and the search, at s = 0
DFT_CYCLES = 1024               # 32 bins x 32 samples, spread over the lanes
SEARCH_CYCLES = 129 * 64        # lags x window, spread over the lanes


def normalize_shifts(p_i, p_q):
    """Shifts that bring the saved P to 12 bits (s of the refinement schedule)."""
    shift = 0
    while not all(-2048 <= (value >> shift) <= 2047 for value in (p_i, p_q)):
        shift += 1
    return shift


def refinement_cycles(p_i, p_q, lanes):
    """Cycles from slot_take to the result entering sync_output."""
    return (REFINEMENT_FIXED + normalize_shifts(p_i, p_q)
            + DFT_CYCLES // lanes + SEARCH_CYCLES // lanes)


class Reference:
    """stf_signs and occupied_mask as committed, by the core cycle from which they stand."""

    def __init__(self, changes):
        self.changes = sorted(changes.items())

    def at(self, cycle):
        value = None
        for start, setting in self.changes:
            if start <= cycle:
                value = setting
        return value


class SyncPath:
    """Intake, autocorrelator, capture, refinement and result order, cycle by cycle.

    samples maps a core cycle (0 is the first cycle out of reset) to the (tag, data) on the
    port in that cycle. settings maps a cycle to the autocorrelator Settings from then on,
    and reference maps a cycle to (stf_signs, occupied_mask). Slots are released
    release_delay cycles after their result enters sync_output, or never with None. Samples
    are discarded until the cycle loaded, in which the first commit after reset loads the
    settings.
    """

    def __init__(self, samples, settings, reference, end_cycle, lanes, release_delay=2,
                 reset_settings=None, loaded=-1):
        reset_settings = reset_settings or autocorr.Settings()
        self.lanes = lanes
        self.results, self.dropped = autocorr.run(samples, settings, end_cycle, reset_settings,
                                                  loaded)
        self.flags = [result for result in self.results if result["flag"]]

        # A first pass assumes the shortest refinement, then the real refinement times are
        # checked against it, since a release that moves across a flag changes the slots.
        nominal = refinement_cycles(0, 0, lanes) + (release_delay or 0)
        enables = capture.EnableTimeline(settings, reset_settings.stream_enable)
        slots = capture.Capture(self.results, None if release_delay is None else nominal,
                                enables, end_cycle)
        self.offers = slots.offers
        self.flags_dropped = slots.dropped
        self.aborts = slots.aborts

        self.refinements = []
        busy_until = -1
        pending = list(self.offers)
        reference = Reference(reference)
        while pending:
            start = max(busy_until, min(offer[0] for offer in pending))
            ready = [offer for offer in pending if offer[0] <= start]
            offer = min(ready, key=lambda item: item[1])
            pending.remove(offer)
            offer_cycle, slot, stream, count, p_i, p_q, words = offer
            signs, mask = reference.at(start)
            slot_samples = [autocorr.split(word) for word in words]
            result = refine.refine(slot_samples, stream, count, p_i, p_q, signs, mask)
            done = start + refinement_cycles(p_i, p_q, lanes)
            self.refinements.append({
                "offer": offer_cycle,
                "take": start,
                "done": done,
                "slot": slot,
                "stream": stream,
                "count": count,
                "shifts": normalize_shifts(p_i, p_q),
                "result": result,
                "word": result["word"],
                "release": None if release_delay is None else done + release_delay,
                "nominal_release": None if release_delay is None else offer_cycle + nominal,
            })
            busy_until = done + 1
        self._check_releases()

    def _check_releases(self):
        flag_cycles = [result["flag_cycle"] for result in self.flags]
        for abort in self.aborts:
            if abort["slot"] is None:
                continue
            for cycle in flag_cycles:
                if abs(cycle - abort["cycle"]) <= 4:
                    raise ValueError(f"flag in cycle {cycle} is too close to the abort of slot "
                                     f"{abort['slot']} in cycle {abort['cycle']}")
        for refinement in self.refinements:
            if refinement["release"] is None:
                continue
            low = min(refinement["release"], refinement["nominal_release"]) - 2
            high = max(refinement["release"], refinement["nominal_release"]) + 2
            for cycle in flag_cycles:
                if low <= cycle <= high:
                    raise ValueError(f"flag in cycle {cycle} is too close to the release of slot "
                                     f"{refinement['slot']} ({low} to {high})")

    def words(self):
        return [refinement["word"] for refinement in self.refinements]

    def counts(self):
        return {
            "flags": len(self.flags),
            "refinements": len(self.refinements),
            "dropped_samples": len(self.dropped),
            "dropped_flags": len(self.flags_dropped),
            "aborted_captures": len(self.aborts),
        }
