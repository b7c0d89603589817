"""Cycle model of the capture windows, word packing, SRAM accesses and the capture read port."""

WINDOW = 2048
LANES = 4
WORDS = WINDOW // LANES
RAM_WORDS = 256
MAX_DELAY = 1023

# Request in cycle t, data in cycle t + READ_LATENCY
READ_LATENCY = 2

# cap_start in cycle s: capturing is high from s + START_LATENCY, and the first eligible sample is in that cycle
START_LATENCY = 1

# The done or abort pulse comes this many cycles after the cycle of the last or the offending sample
END_LATENCY = 1

# RAM index of (stream, word): 0 tx0, 1 tx1, 2 fb0, 3 fb1
TX = 0
FB = 1


def ram_index(stream, word):
    return 2 * stream + (word >> 8)


def tx_sample(pd_data):
    """24-bit {Q, I} 12-bit codes to the stored 32-bit {Q, I} in Q0.15."""
    i = pd_data & 0xFFF
    q = (pd_data >> 12) & 0xFFF
    return (q << 20) | (i << 4)


def pack_word(samples):
    """Four 32-bit samples to one 128-bit word, sample k in bits [32k+31:32k]."""
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0xFFFFFFFF) << (32 * k)
    return word


def windows(tx_ok, fb_ok, start, delay):
    """Window timing from per-cycle sample flags.

    tx_ok[c] is pd_stb and pd_tag, fb_ok[c] is fb_valid, start is the cycle of cap_start and delay the
    integer delay D. Returns (outcome, first, last): outcome is "done", "abort" or "waiting"; first is the
    transmit window's first cycle (None while waiting); last is the cycle of the final or offending sample.
    """
    first = next((c for c in range(start + START_LATENCY, len(tx_ok)) if tx_ok[c]), None)
    if first is None:
        return "waiting", None, None
    end = first + delay + WINDOW
    for c in range(first, min(end, len(tx_ok))):
        in_tx = c < first + WINDOW
        in_fb = c >= first + delay
        if (in_tx and not tx_ok[c]) or (in_fb and not fb_ok[c]):
            return "abort", first, c
    if end > len(tx_ok):
        return "waiting", first, None
    return "done", first, end - 1


def words_before(first, delay, cancel):
    """Words of each stream that a capture wrote before a cancel in cycle cancel, as (transmit, feedback).

    first is the transmit window's first cycle, or None while the capture still waits for a tagged sample. Word
    w of a stream is written when its sample 4w + 3 came before the cancel's cycle.
    """
    if first is None:
        return 0, 0

    def count(opened):
        return max(0, min(WORDS, (cancel - opened) // LANES))

    return count(first), count(first + delay)


def run(stimulus):
    """Port-level cycle model.

    stimulus is a list of per-cycle dicts with the keys rst, cap_start, cap_cancel (may be left out),
    cfg_delay_d, pd_stb, pd_tag, pd_data, fb_valid, fb_data, updating, fw_rd_en, fw_rd_stream, fw_rd_word,
    upd_rd_en, upd_rd_stream, upd_rd_word.
    Returns one dict a cycle: the registered outputs capturing, cap_done, cap_abort and ram_ce (4-bit mask)
    as seen in that cycle, gate_open (whether the capture path's clock gate passes the edge that ends the
    cycle), and read_data, the word due in that cycle for a read requested two cycles earlier, or None where
    no read is due or the word was never written since the model started.
    """
    memory = [[None] * RAM_WORDS for _ in range(4)]
    state = _reset_state()
    reads = {}
    outputs = []
    for cycle, inputs in enumerate(stimulus):
        out = {
            "capturing": state["capturing"],
            "cap_done": state["cap_done"],
            "cap_abort": state["cap_abort"],
            "ram_ce": state["ram_ce"],
            "read_due": cycle in reads,
            "read_data": reads.pop(cycle, None),
        }
        request = _read_request(state, inputs)
        out["gate_open"] = bool(inputs["rst"] or inputs["cap_start"] or state["capturing"] or state["cap_done"]
                                or state["cap_abort"] or inputs["fw_rd_en"] or inputs["upd_rd_en"]
                                or state["read_pending"])
        outputs.append(out)

        # SRAM edge at the end of this cycle: the read returns the word before this edge's write
        for ram, word in state["ram_read"]:
            reads[cycle + 1] = memory[ram][word]
        for ram, word, data in state["ram_write"]:
            memory[ram][word] = data

        state = _reset_state() if inputs["rst"] else _next_state(state, inputs, request)
    return outputs


def _reset_state():
    return {
        "capturing": False, "armed": False, "tx_active": False, "tx_count": 0, "fb_waiting": False,
        "fb_lag": 0, "fb_active": False, "fb_count": 0, "cap_done": False, "cap_abort": False,
        "tx_lanes": [0] * LANES, "fb_lanes": [0] * LANES, "ram_ce": 0, "ram_read": [], "ram_write": [],
        "read_pending": False,
    }


def _read_request(state, inputs):
    """(stream, word) of the read accepted in this cycle, or None."""
    if state["capturing"]:
        return None
    if inputs["updating"]:
        return (inputs["upd_rd_stream"], inputs["upd_rd_word"]) if inputs["upd_rd_en"] else None
    return (inputs["fw_rd_stream"], inputs["fw_rd_word"]) if inputs["fw_rd_en"] else None


def _next_state(state, inputs, request):
    s = dict(state)
    s["tx_lanes"] = list(state["tx_lanes"])
    s["fb_lanes"] = list(state["fb_lanes"])
    tx_ok = bool(inputs["pd_stb"] and inputs["pd_tag"])
    tx_running = (state["armed"] and tx_ok) or state["tx_active"]
    tx_take = tx_running and tx_ok
    tx_gap = state["tx_active"] and not tx_ok
    fb_open = (state["fb_waiting"] and tx_running and state["fb_lag"] == 0) or state["fb_active"]
    fb_take = fb_open and bool(inputs["fb_valid"])
    fb_gap = fb_open and not inputs["fb_valid"]
    abort = tx_gap or fb_gap
    done = fb_take and state["fb_count"] == WINDOW - 1 and not abort
    cancel = bool(inputs.get("cap_cancel", 0))

    # A cancel wins over a gap or the last sample in its cycle: no pulse and no write
    s["cap_done"] = done and not cancel
    s["cap_abort"] = abort and not cancel
    if not state["capturing"]:
        if inputs["cap_start"]:
            s.update(capturing=True, armed=True, tx_count=0, fb_waiting=True, fb_lag=inputs["cfg_delay_d"],
                     fb_count=0)
    elif abort or done or cancel:
        s.update(capturing=False, armed=False, tx_active=False, fb_waiting=False, fb_active=False)
    else:
        if tx_take:
            s["armed"] = False
            s["tx_count"] = state["tx_count"] + 1
            s["tx_active"] = state["tx_count"] != WINDOW - 1
        if state["fb_waiting"] and tx_running:
            if state["fb_lag"] == 0:
                s["fb_waiting"] = False
            else:
                s["fb_lag"] = state["fb_lag"] - 1
        if fb_take:
            s["fb_count"] = state["fb_count"] + 1
            s["fb_active"] = True

    # Packing and the accesses that the SRAMs see in the next cycle
    if tx_take:
        s["tx_lanes"][state["tx_count"] % LANES] = tx_sample(inputs["pd_data"])
    if fb_take:
        s["fb_lanes"][state["fb_count"] % LANES] = inputs["fb_data"] & 0xFFFFFFFF
    s["ram_write"] = []
    s["ram_read"] = []
    ce = 0
    if state["capturing"] and not abort and not cancel:
        if tx_take and state["tx_count"] % LANES == LANES - 1:
            word = state["tx_count"] // LANES
            s["ram_write"].append((ram_index(TX, word), word % RAM_WORDS, pack_word(s["tx_lanes"])))
            ce |= 1 << ram_index(TX, word)
        if fb_take and state["fb_count"] % LANES == LANES - 1:
            word = state["fb_count"] // LANES
            s["ram_write"].append((ram_index(FB, word), word % RAM_WORDS, pack_word(s["fb_lanes"])))
            ce |= 1 << ram_index(FB, word)
    if request is not None:
        stream, word = request
        s["ram_read"].append((ram_index(stream, word), word % RAM_WORDS))
        ce |= 1 << ram_index(stream, word)
    s["ram_ce"] = ce
    s["read_pending"] = request is not None
    return s
