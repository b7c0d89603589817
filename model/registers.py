"""Register-level model of the register file (u_regs and u_csr)."""

OKAY = 0
SLVERR = 2

ID_VALUE = 0x5444_5044

# Release and metal revision in REVISION
RELEASE_MAJOR = 1
RELEASE_MINOR = 7
METAL_REVISION = 0

# Legal RLS settings, which the update engine's formats cover
RLS_K_MIN = 8
RLS_K_MAX = 15
RLS_P0_MIN = 0
RLS_P0_MAX = 9
RLS_K_RESET = 10
RLS_P0_RESET = 8

CFR_LEVEL_RESET = 0xFFF
DELAYS_ENTRY = 15
DELAY_MAX = (1023 << 6) | 63

# Byte addresses
ID = 0x000
CONFIG = 0x004
CFR_LEVEL = 0x008
RLS_CONFIG = 0x00C
CONTROL = 0x010
STATUS = 0x014
IRQ_ENABLE = 0x018
FB_DELAY = 0x01C
UPDATE_CYCLES = 0x020
CAPTURE_ADDR = 0x024
REVISION = 0x028
CAPTURE_DATA = 0x030
STAGED_DELAYS = 0x040
ACTIVE_DELAYS = 0x044
STAGED_COEF = 0x080
ACTIVE_COEF = 0x0C0

# CONTROL bits
CAPTURE = 1 << 0
UPDATE = 1 << 1
COMMIT = 1 << 2
CANCEL = 1 << 3

# STATUS bits
CAPTURING = 1 << 0
UPDATING = 1 << 1
COMMIT_PENDING = 1 << 2
CORE_IN_RESET = 1 << 3
STAGED_PARTIAL = 1 << 4
CAPTURE_DONE = 1 << 8
CAPTURE_ABORTED = 1 << 9
UPDATE_DONE = 1 << 10
UPDATE_INVALID = 1 << 11
DELAY_SATURATED = 1 << 12
UNDERRUN = 1 << 13
SWAPPED = 1 << 14
STICKY_MASK = 0x7F00
# Release 1.3.1: a COMMIT dropped beside a CANCEL, with the interrupt enable of SWAPPED
COMMIT_DROPPED = 1 << 15
STICKY_MASK_ECO = 0xFF00

# Latencies in axi_clk cycles, from the cycle after the later of the address and data handshakes (the
# address handshake for a read) to the first cycle with bvalid or rvalid high, with nothing else pending
LOCAL_LATENCY = 1
CORE_LATENCY = 3
CAPTURE_DATA_LATENCY = 4
CORE_RESET_LATENCY = 1


def decode(addr, mem_taps=2):
    """Return (name, index, side, access) of a byte address, or None where nothing is mapped."""
    if addr & 3:
        return None
    fixed = {
        ID: ("ID", "axi", "RO"),
        CONFIG: ("CONFIG", "axi", "RW"),
        CFR_LEVEL: ("CFR_LEVEL", "axi", "RW"),
        RLS_CONFIG: ("RLS_CONFIG", "axi", "RW"),
        CONTROL: ("CONTROL", "core", "WO"),
        STATUS: ("STATUS", "core", "RW"),
        IRQ_ENABLE: ("IRQ_ENABLE", "axi", "RW"),
        FB_DELAY: ("FB_DELAY", "core", "RW"),
        UPDATE_CYCLES: ("UPDATE_CYCLES", "core", "RO"),
        CAPTURE_ADDR: ("CAPTURE_ADDR", "core", "RW"),
        REVISION: ("REVISION", "axi", "RO"),
        STAGED_DELAYS: ("STAGED_DELAYS", "core", "RW"),
        ACTIVE_DELAYS: ("ACTIVE_DELAYS", "core", "RO"),
    }
    if addr in fixed:
        name, side, access = fixed[addr]
        return name, 0, side, access
    if CAPTURE_DATA <= addr < CAPTURE_DATA + 16:
        return "CAPTURE_DATA", (addr - CAPTURE_DATA) >> 2, "core", "RO"
    coefs = 3 * mem_taps
    if STAGED_COEF <= addr < STAGED_COEF + 4 * coefs:
        return "STAGED_COEF", (addr - STAGED_COEF) >> 2, "core", "RW"
    if ACTIVE_COEF <= addr < ACTIVE_COEF + 4 * coefs:
        return "ACTIVE_COEF", (addr - ACTIVE_COEF) >> 2, "core", "RO"
    return None


def write_fields(name, mem_taps=2, commit_dropped=False):
    """Bits that a write may set; a write that sets any other bit gets SLVERR."""
    fields = {
        "CONFIG": 0x0000_0001,
        "CFR_LEVEL": 0x0000_0FFF,
        "RLS_CONFIG": 0x0000_0F0F,
        "IRQ_ENABLE": 0x0000_7F00,
        "CONTROL": 0x0000_000F,
        "STATUS": 0x0000_FF1F if commit_dropped else 0x0000_7F1F,
        "FB_DELAY": 0x003F_03FF,
        "CAPTURE_ADDR": 0x0000_11FF,
        "STAGED_DELAYS": delays_mask(mem_taps),
        "STAGED_COEF": 0x3FFF_3FFF,
    }
    return fields.get(name, 0)


def rls_legal(value):
    k = value & 15
    p0 = (value >> 8) & 15
    return RLS_K_MIN <= k <= RLS_K_MAX and RLS_P0_MIN <= p0 <= RLS_P0_MAX


def delays_equal(value, mem_taps):
    delays = [(value >> (8 * m)) & 15 for m in range(mem_taps)]
    return len(set(delays)) < len(delays)


def fb_delay_step(value, step):
    """Apply a step of -1, 0 or +1 (in 1/64) to the 16-bit D * 64 + MU; return (value, saturated)."""
    stepped = value + step
    if stepped < 0:
        return 0, True
    if stepped > DELAY_MAX:
        return DELAY_MAX, True
    return stepped, False


def identity_bank(mem_taps):
    """Coefficients c(1,0) = 1.0 and zeros, tap delays d_m = m."""
    coefs = [0] * (3 * mem_taps)
    coefs[0] = 1 << 12
    delays = 0
    for m in range(mem_taps):
        delays |= m << (8 * m)
    return coefs, delays


def revision_value(mem_taps, metal=METAL_REVISION, release=(RELEASE_MAJOR, RELEASE_MINOR)):
    return (release[0] << 24) | (release[1] << 16) | (mem_taps << 8) | metal


def capture_lane(word, lane):
    return (word >> (32 * lane)) & 0xFFFF_FFFF


class RegisterFile:
    """Register state of both domains, with the core state that the refusals depend on.

    capturing, updating and commit_pending are the live STATUS bits. Banks are held as lists of packed
    words, as u_pd stores them. capture_memory(stream, word) returns a 128-bit capture word. cancel_ends_update selects the CANCEL of
    release 1.2; release 1.1's is the default. commit_dropped adds STATUS bit 15, COMMIT_DROPPED (release 1.3.1
    on). release and metal give REVISION.
    """

    def __init__(self, mem_taps=2, capture_memory=None, cancel_ends_update=False, commit_dropped=False,
                 release=(RELEASE_MAJOR, RELEASE_MINOR), metal=None):
        self.mem_taps = mem_taps
        self.capture_memory = capture_memory
        # Release 1.2: CANCEL also ends an update and disarms a pending swap, and is never refused
        self.cancel_ends_update = cancel_ends_update
        self.commit_dropped = commit_dropped
        self.sticky_mask = STICKY_MASK_ECO if commit_dropped else STICKY_MASK
        self.release = release
        self.metal = METAL_REVISION if metal is None else metal
        self.reset_axi()
        self.reset_core()

    # Resets
    def reset_axi(self):
        self.mod16 = 0
        self.cfr_level = CFR_LEVEL_RESET
        self.rls_k = RLS_K_RESET
        self.rls_p0 = RLS_P0_RESET
        self.irq_enable = 0
        self.core_in_reset = False

    def reset_core(self):
        self.capturing = False
        self.updating = False
        self.commit_pending = False
        self.update_armed = False
        self.sticky = 0
        self.fb_delay = 0
        self.capture_word = 0
        self.capture_stream = 0
        self.upd_cycles = 0
        self.staged_coefs, self.staged_delays = identity_bank(self.mem_taps)
        self.active_coefs, self.active_delays = identity_bank(self.mem_taps)
        # Staged words that a stopped update may have left from another fit (STAGED_PARTIAL)
        self.stale = set()
        # The flags in an update's done cycle, for an access that executes in that cycle
        self.done_flags = None

    def staged_words(self):
        return list(range(3 * self.mem_taps)) + [DELAYS_ENTRY]

    # Views
    @property
    def irq(self):
        shared = COMMIT_DROPPED if self.irq_enable & SWAPPED else 0
        return int((self.sticky & (self.irq_enable | shared)) != 0)

    @property
    def status(self):
        live = (CAPTURING if self.capturing else 0) | (UPDATING if self.updating else 0)
        live |= COMMIT_PENDING if self.commit_pending else 0
        live |= STAGED_PARTIAL if self.stale else 0
        return self.sticky | live

    @property
    def fb_delay_d(self):
        return self.fb_delay >> 6

    @property
    def fb_delay_mu(self):
        return self.fb_delay & 63

    # Refusals of core-side accesses, given the core state
    def refused(self, write, name, value):
        if name == "CONTROL" and write:
            # Release 1.2: the cancel leaves nothing running or pending, so nothing refuses the other bits
            if self.cancel_ends_update and value & CANCEL:
                return False
            # CANCEL ends a capture before CAPTURE starts one, so CAPTURE with CANCEL is a restart
            capture = (value & CAPTURE) and ((self.capturing and not value & CANCEL) or self.updating)
            cancel = (value & CANCEL) and self.updating
            commit = (value & COMMIT) and (self.updating or self.commit_pending or bool(self.stale))
            return bool(capture or cancel or commit)
        if name == "FB_DELAY" and write:
            return self.capturing or self.updating
        if name == "CAPTURE_DATA":
            return self.capturing or self.updating
        if name == "STAGED_DELAYS" and write:
            return self.updating or self.commit_pending or delays_equal(value, self.mem_taps)
        if name == "STAGED_COEF" and write:
            return self.updating or self.commit_pending
        return False

    # Accesses
    def read(self, addr):
        """Return (resp, data) of a read, with its effect on the state."""
        self.done_flags = None
        target = decode(addr, self.mem_taps)
        if target is None:
            return SLVERR, 0
        name, index, side, _ = target
        if side == "axi":
            return OKAY, self._read_axi(name)
        if self.core_in_reset:
            if name == "STATUS":
                return OKAY, CORE_IN_RESET
            return SLVERR, 0
        if self.refused(False, name, 0):
            return SLVERR, 0
        return OKAY, self._read_core(name, index)

    def write(self, addr, value, strb=0xF):
        """Return the response of a write, with its effect on the state."""
        flags = self.stale if self.done_flags is None else self.done_flags
        self.done_flags = None
        target = decode(addr, self.mem_taps)
        if target is None or strb != 0xF:
            return SLVERR
        name, index, side, access = target
        if access == "RO" or value & ~write_fields(name, self.mem_taps, self.commit_dropped):
            return SLVERR
        if side == "axi":
            if name == "RLS_CONFIG" and not rls_legal(value):
                return SLVERR
            self._write_axi(name, value)
            return OKAY
        if self.core_in_reset or self.refused(True, name, value):
            return SLVERR
        self._write_core(name, index, value, flags)
        return OKAY

    def _read_axi(self, name):
        if name == "ID":
            return ID_VALUE
        if name == "REVISION":
            return revision_value(self.mem_taps, self.metal, self.release)
        if name == "CONFIG":
            return self.mod16
        if name == "CFR_LEVEL":
            return self.cfr_level
        if name == "RLS_CONFIG":
            return (self.rls_p0 << 8) | self.rls_k
        return self.irq_enable

    def _write_axi(self, name, value):
        if name == "CONFIG":
            self.mod16 = value & 1
        elif name == "CFR_LEVEL":
            self.cfr_level = value & 0xFFF
        elif name == "RLS_CONFIG":
            self.rls_k = value & 15
            self.rls_p0 = (value >> 8) & 15
        else:
            self.irq_enable = value & STICKY_MASK

    def _read_core(self, name, index):
        if name == "STATUS":
            return self.status
        if name == "FB_DELAY":
            return (self.fb_delay_mu << 16) | self.fb_delay_d
        if name == "UPDATE_CYCLES":
            return self.upd_cycles
        if name == "CAPTURE_ADDR":
            return (self.capture_stream << 12) | self.capture_word
        if name == "CAPTURE_DATA":
            return capture_lane(self.capture_memory(self.capture_stream, self.capture_word), index)
        if name == "STAGED_DELAYS":
            return self.staged_delays
        if name == "ACTIVE_DELAYS":
            return self.active_delays
        if name == "STAGED_COEF":
            return self.staged_coefs[index]
        if name == "ACTIVE_COEF":
            return self.active_coefs[index]
        return 0

    def _write_core(self, name, index, value, flags):
        if name == "CONTROL":
            if value & CANCEL:
                self.capturing = False
                self.update_armed = False
                if self.cancel_ends_update:
                    self.updating = False
                    self.commit_pending = False
            if value & CAPTURE:
                self.capturing = True
                self.update_armed = bool(value & UPDATE)
            # The interlock drops a COMMIT that would arm a swap of a mixed staged bank, on the flags of the
            # execute cycle, which include those that the cancel of the same write sets. Only a write with CANCEL
            # gets this far with the bank mixed, and since release 1.3.1 its drop sets COMMIT_DROPPED.
            if value & COMMIT and not flags:
                self.commit_pending = True
            elif value & COMMIT and self.commit_dropped:
                self.sticky |= COMMIT_DROPPED
        elif name == "STATUS":
            self.sticky &= ~(value & self.sticky_mask)
        elif name == "FB_DELAY":
            self.fb_delay = ((value & 0x3FF) << 6) | ((value >> 16) & 63)
        elif name == "CAPTURE_ADDR":
            self.capture_word = value & 0x1FF
            self.capture_stream = (value >> 12) & 1
        elif name == "STAGED_DELAYS":
            self.staged_delays = value & delays_mask(self.mem_taps)
            self.stale.discard(DELAYS_ENTRY)
        elif name == "STAGED_COEF":
            self.staged_coefs[index] = value & 0x3FFF_3FFF
            self.stale.discard(index)

    # Core events
    def capture_end(self, aborted=False):
        """End of a capture; return True when it starts an update."""
        self.capturing = False
        self.sticky |= CAPTURE_ABORTED if aborted else CAPTURE_DONE
        start = self.update_armed and not aborted
        self.updating = start
        return start

    def update_end(self, writes, invalid, mu_step, cycles, access_in_done=False):
        """End of an update with the engine's staged writes (address, data) and its delay step. With
        access_in_done the next access executes in the done cycle, whose flags still hold the word of the last
        write, which lands at the edge that ends that cycle."""
        done_flags = self.stale - {address for address, _ in writes[:-1]}
        self.staged_write(writes)
        if writes:
            self.commit_pending = True
        self.fb_delay, saturated = fb_delay_step(self.fb_delay, mu_step)
        self.sticky |= UPDATE_DONE | (UPDATE_INVALID if invalid else 0) | (DELAY_SATURATED if saturated else 0)
        self.upd_cycles = cycles
        self.updating = False
        self.done_flags = done_flags if access_in_done else None

    def staged_write(self, writes):
        """Engine writes (address, data) into the staged bank; each clears its word's stale flag."""
        for address, data in writes:
            if address == DELAYS_ENTRY:
                self.staged_delays = data & delays_mask(self.mem_taps)
            else:
                self.staged_coefs[address] = data & 0x3FFF_3FFF
            self.stale.discard(address)

    def update_stopped(self, writes):
        """A cancel stopped an update after the given engine writes. Any write leaves a bank of two fits."""
        self.staged_write(writes)
        if writes:
            self.stale = set(self.staged_words())
        self.updating = False

    def swap(self):
        """Swap at an idle gap while a commit is pending."""
        if self.commit_pending:
            self.active_coefs = list(self.staged_coefs)
            self.active_delays = self.staged_delays
            self.commit_pending = False
            self.sticky |= SWAPPED

    def underrun(self):
        self.sticky |= UNDERRUN


def delays_mask(mem_taps):
    mask = 0
    for m in range(mem_taps):
        mask |= 15 << (8 * m)
    return mask
