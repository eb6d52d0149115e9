TIMER_BITS = 13

MODE_NORMAL = 0
MODE_INTERLEAVE = 1
MODE_TARGET = 2
MODE_WRONG_TAIL = 3
MODE_ORPHAN = 4
MODE_GAP = 5
MODE_RESET = 6
MODE_GHOST = 7
MODE_NO_CREDIT = 8

FATE_DELIVER = 0
FATE_DISCARD = 1
FATE_DROP = 2
FATE_EITHER = 3

ANY_PLANE = 4

# register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_HASH_SEED = 0x008
REG_IDLE_GAP = 0x00C
REG_TIMER_DIV = 0x010
REG_ERR_INJ = 0x014
ID_VALUE = 0x414C5851

COUNTER_KINDS = ["PKT_IN", "LINK_ERR", "DROP", "COLLISION", "ECC_CORR", "ECC_UNCORR"]


def port_counter(kind, port):
    return 0x100 + 0x20 * port + 4 * COUNTER_KINDS.index(kind)


def plane_counter(plane):
    return 0x200 + 0x10 * plane


def health_addr(plane, word):
    return 0x300 + 8 * plane + 4 * word


# FLOW HASH

def flow_hash(label, seed):
    y = (((label >> 32) ^ seed) + label) & 0xFFFFFFFF
    index = (y ^ (y >> 8) ^ (y >> 16) ^ (y >> 24)) & 0xFF
    tag = (y >> 16) & 0xFFFF
    return index, tag


def colliding_label(label, seed, start):
    """First label from start on with the same index as label and another tag."""
    index, tag = flow_hash(label, seed)
    candidate = start
    while True:
        i, t = flow_hash(candidate, seed)
        if i == index and t != tag:
            return candidate
        candidate += 1


def label_with_new_index(seed, used_indices, start):
    candidate = start
    while True:
        i, _ = flow_hash(candidate, seed)
        if i not in used_indices:
            return candidate
        candidate += 1


# BUFFER ECC

def ecc_code_of(word, bit):
    """SEC-DED code that owns a bit of a buffer word (None for unused bits)."""
    if word < 4:
        return ("lane", word)
    if bit < 32:
        return ("lane", bit // 8)
    if bit < 54:
        return ("sideband",)
    return None


def injection_effect(word, bit_a, bit_b, double):
    """'corrected', 'poisoned' or None for one ERR_INJ shot."""
    bits = [bit_a, bit_b] if double else [bit_a]
    if double and bit_a == bit_b:
        raise ValueError("a double injection needs two different bits")
    flips = {}
    for b in bits:
        code = ecc_code_of(word, b)
        if code is None:
            raise ValueError("bit %d of the check word is not stored" % b)
        flips[code] = flips.get(code, 0) + 1
    if any(n >= 2 for n in flips.values()):
        return "poisoned"
    return "corrected"


def err_inj_value(port, vc, word, bit_a, bit_b, double, skip, arm=True):
    return (port & 3) | (vc & 1) << 2 | (word & 7) << 3 | (bit_a & 63) << 6 | (bit_b & 63) << 12 \
        | int(double) << 18 | (skip & 15) << 19 | int(arm) << 31


# PACKETS

class Packet:
    FIELDS = [  # name, width, from the least significant bit
        ("label", 64), ("serial", 16), ("port", 2), ("vc", 1), ("len_field", 5), ("nflits", 5),
        ("group", 6), ("user", 2), ("mode", 4), ("wait_cycles", 16), ("sync_event", 8), ("fate", 2),
        ("exp_plane", 3), ("fill_from", 5), ("poison_mask", 16), ("accepted", 1), ("link_err", 5),
        ("collision", 1), ("ecc_corr", 5), ("ecc_uncorr", 5), ("flow_id", 10), ("flow_seq", 10),
        ("held_target", 8), ("mode_arg", 5), ("post_event", 8), ("chain", 1), ("reset_cycles", 4),
        ("max_wait", 12), ("cut_check", 1), ("also_on", 4), ("spare", 21),
    ]

    def __init__(self, serial, port, vc, length, group, label, user=0, mode=MODE_NORMAL, nflits=None,
                 wait_cycles=0, sync_event=0, post_event=0, chain=False, held_target=255, mode_arg=0,
                 exp_plane=ANY_PLANE, no_plane=None, reset_cycles=0, max_wait=0, cut_check=False,
                 also_on=()):
        self.serial = serial
        self.port = port
        self.vc = vc
        self.len_field = length
        self.nflits = length if nflits is None else nflits
        self.group = group
        self.label = label
        self.user = user
        self.mode = mode
        self.wait_cycles = wait_cycles
        self.sync_event = sync_event
        self.post_event = post_event
        self.chain = int(chain)
        self.held_target = held_target
        self.mode_arg = mode_arg
        self.exp_plane = exp_plane
        self.no_plane = no_plane      # None, "drop" or "either"
        self.reset_cycles = reset_cycles
        self.max_wait = max_wait
        self.cut_check = int(cut_check)
        self.also_on = sum(1 << plane for plane in also_on)   # planes a health update may move it to
        self.injection = None         # (flit, word, bit_a, bit_b, double)
        self.directed = False         # plane and collision set by the case itself
        # predictions
        self.fate = FATE_DELIVER
        self.fill_from = length & 31
        self.poison_mask = 0
        self.accepted = 0
        self.link_err = 0
        self.collision = 0
        self.ecc_corr = 0
        self.ecc_uncorr = 0
        self.flow_id = 0
        self.flow_seq = 0
        self.spare = 0

    def pack(self):
        word = 0
        shift = 0
        for name, width in self.FIELDS:
            value = int(getattr(self, name))
            if value < 0 or value >= (1 << width):
                raise ValueError("packet %d: %s = %d does not fit %d bits" % (self.serial, name, value, width))
            word |= value << shift
            shift += width
        assert shift == 256
        return word

    def sideband(self, index):
        head = index == 0 and self.mode != MODE_ORPHAN
        if self.mode == MODE_WRONG_TAIL:
            tail = index == self.mode_arg
        else:
            tail = index == self.len_field - 1
        return head, tail


# LINK RECEIVE

def emission_order(packets):
    """Flits of one port as the quad takes them: (packet, index, with_credit, room), None for a cut.

    Flits driven while the sender is in reset are ignored, so they are left out.
    """
    order = []
    i = 0
    while i < len(packets):
        if packets[i].mode == MODE_INTERLEAVE and i + 1 < len(packets):
            a, b = packets[i], packets[i + 1]
            group = [a, b]
            flits = []
            for k in range(max(a.nflits, b.nflits)):
                if k < a.nflits:
                    flits.append((a, k))
                if k < b.nflits:
                    flits.append((b, k))
        else:
            group = [packets[i]]
            while group[-1].chain and i + len(group) < len(packets) and len(group) < 8:
                group.append(packets[i + len(group)])
            flits = [(p, k) for p in group for k in range(p.nflits)]
        # credits: a target-mode packet starts with exactly held_target credits on its VC
        budget = {}
        for p in group:
            if p.mode == MODE_TARGET:
                budget[p.vc] = p.held_target
        for p, k in flits:
            if p.mode == MODE_GHOST:
                continue
            if p.mode == MODE_NO_CREDIT:
                order.append((p, k, False, True))
                continue
            if p.vc in budget:
                with_credit = budget[p.vc] > 0
                if with_credit:
                    budget[p.vc] -= 1
            else:
                with_credit = True
            if p.mode == MODE_TARGET:
                room = p.held_target >= p.len_field
            else:
                room = True
            order.append((p, k, with_credit, room))
            if p.mode == MODE_GAP and k == p.mode_arg:
                order.append(None)
            if p.mode == MODE_RESET and k == p.nflits - 1:
                order.append(None)
        i += len(group)
    return order


def link_receive(flits):
    """Apply the receive-stage rules of one port to its flits in arrival order."""
    current = None      # [packet, next index]
    for flit in flits:
        if flit is None:
            if current is not None:
                current[0].fill_from = current[1]
                current[0].link_err += 1
                current = None
            continue
        p, k, with_credit, room = flit
        head, tail = p.sideband(k)
        if current is not None:
            q, nxt = current
            last = nxt == q.len_field - 1
            if p.vc == q.vc and not head and tail == last and with_credit:
                current[1] += 1
                if last:
                    current = None
                continue
            q.fill_from = nxt
            q.link_err += 1
            current = None
        if head:
            bad_length = not 2 <= p.len_field <= 16
            if bad_length or not with_credit or (p.vc == 1 and not room):
                p.link_err += 1
                p.fate = FATE_DISCARD
            else:
                p.accepted = 1
                p.fill_from = p.len_field
                current = [p, 1]
        else:
            p.link_err += 1
            if not p.accepted:
                p.fate = FATE_DISCARD


# FLOW TABLE

class FlowTable:
    """Flow table of one port for directed cases.

    The drain checkpoint leaves a window in which an entry may or may not have expired. It has not
    expired within IDLE_GAP ticks of the departure of a packet that refreshed it, and it has expired
    2 x (IDLE_GAP + H) + 2 ticks after its last-seen time, where H is the longest stay of an adaptive
    packet of the port meanwhile. A head inside the window raises, so every adaptive packet of the
    port must be entered here with its departure.

    A head cut after one flit by an adaptive head in the next cycle is entered with write_back=False.
    Its write-back waits for a cycle without a read and is forwarded to the next head's read. A later
    write-back of the same entry replaces the waiting one, and still counts as a new plane when the
    word it replaces held one. When the next head is cut in the same way and the two waiting
    write-backs are of different entries, the table drops one of them. A new plane is kept over a
    time refresh, and of two new planes the earlier is kept and the later head's packet is dropped.
    A dropped write-back discards the port's checkpoint, so no entry then expires until every packet
    held at that read has been gone for IDLE_GAP ticks, and the upper bound above runs from the read
    rather than from the last-seen time. Head timings for which the interface document leaves the
    outcome open raise.
    """

    SLACK = 8           # cycles of doubt on a head or departure time

    def __init__(self, seed, idle_gap, timer_div):
        self.seed = seed
        self.idle_gap = idle_gap
        self.timer_div = timer_div
        self.entries = {}
        self.stays = []             # [arrival, departure or None] of each adaptive packet
        self.last = None
        self.holds = []             # (cycle of that read, packets held then) for each dropped write-back
        self.waiting = []           # write-backs that wait for a cycle without a read, oldest first
        self.previous = None        # cycle of the last head and whether it was entered as cut
        self.flushed = None         # cycle of the head whose write-back follows the waiting ones
        self.restart = False        # a write-back was dropped at the next head's read

    def tick(self, cycle):
        return cycle // (self.timer_div + 1)

    def stay(self, arrival, leave=None):
        record = [arrival, None if leave is None else arrival + leave]
        self.stays.append(record)
        self.last = record
        return record

    @staticmethod
    def leave(record, cycle):
        record[1] = cycle

    def longest_stay(self, since, now):
        """Longest stay in ticks of a packet present between since and now, None if one is held."""
        longest = 0
        for arrival, departure in self.stays:
            if arrival > now + self.SLACK:
                continue
            if departure is None:
                return None
            if departure < since - self.SLACK:
                continue
            span = self.tick(departure + self.SLACK) - self.tick(arrival - self.SLACK) + 1
            longest = max(longest, span)
        return longest

    def expired(self, entry, now):
        gap = self.idle_gap
        for _, held in self.holds:
            if any(d is None or self.tick(now + self.SLACK) - self.tick(d - self.SLACK) < gap for _, d in held):
                return False
        users = entry["users"]
        seen = entry["seen"]
        age = self.tick(now) - self.tick(seen)
        if age >= 1 << TIMER_BITS:
            # ages wrap, so an entry idle past the wrap looks as recent as its remainder
            if (age % (1 << TIMER_BITS)) + 2 <= gap:
                return False
            raise ValueError("head at cycle %d: entry seen at %d is past the timer wrap" % (now, seen))
        if any(d is None or d > now + self.SLACK for _, d in users):
            return False
        last_departure = max(d for _, d in users)
        if self.tick(now + self.SLACK) - self.tick(last_departure - self.SLACK) < gap:
            return False
        since = max([seen] + [moment for moment, _ in self.holds])
        longest = self.longest_stay(since, now)
        if longest is not None:
            bound = 2 * (gap + longest) + 2
            if self.tick(now - self.SLACK) - self.tick(since + self.SLACK) > bound and age < 4096 - bound:
                return True
        raise ValueError("head at cycle %d: entry seen at %d, last packet left at %d, within the expiry window"
                         " (gap %d ticks, longest stay %s)" % (now, seen, last_departure, gap, longest))

    @staticmethod
    def next_healthy(plane, group, healthy):
        for step in range(1, 4):
            candidate = (plane + step) % 4
            if healthy(candidate, group):
                return candidate
        raise ValueError("no healthy plane for group %d" % group)

    # WRITE-BACKS

    def follow(self, now):
        """Check a head's cycle against the heads before it."""
        if self.previous is not None:
            before, cut = self.previous
            if cut and now != before + 1:
                raise ValueError("head at cycle %d is entered as cut, but the next head comes at %d" % (before, now))
            if not cut and now == before + 1:
                raise ValueError("head at cycle %d cuts the head at %d, which must be entered with write_back=False"
                                 % (now, before))
        # The interface document counts cycles without an adaptive head, so a head two cycles after a
        # write-back that followed waiting ones may or may not find the table port free.
        if self.flushed is not None and now < self.flushed + 3:
            raise ValueError("head at cycle %d: waiting write-backs of the head at %d may not be written yet"
                             % (now, self.flushed))
        self.flushed = None

    def lookup(self, index):
        """Entry that a read sees, a waiting write-back of the same entry included."""
        for word in reversed(self.waiting):
            if word["index"] == index:
                return word["entry"]
        return self.entries.get(index)

    def write(self, word, now, cut):
        """Enter a head's write-back, True when its packet is dropped."""
        if cut:
            for position, waiting in enumerate(self.waiting):
                if waiting["index"] == word["index"]:
                    self.waiting[position] = dict(word, kind=self.replaced_kind(waiting["kind"], word["kind"]))
                    return False
            self.waiting.append(word)
            if len(self.waiting) == 2:
                return self.resolve(now)
            return False
        for waiting in self.waiting + [word]:
            self.entries[waiting["index"]] = waiting["entry"]
        if self.waiting:
            self.flushed = now
        self.waiting = []
        return False

    @staticmethod
    def replaced_kind(waiting, later):
        """Kind of a write-back that replaces a waiting one of its entry."""
        # The table does not hold the waiting plane yet, so a refresh of it is still a new plane.
        kinds = (waiting, later)
        if "new" in kinds:
            return "new"
        if "either" in kinds:
            return "either"
        return "refresh"

    def resolve(self, now):
        """Two write-backs of different entries wait and the next head's read takes the table port."""
        earlier, later = self.waiting
        kinds = (earlier["kind"], later["kind"])
        if "either" in kinds:
            raise ValueError("head at cycle %d: a waiting write-back inside the expiry window meets another" % now)
        if kinds == ("refresh", "new"):
            self.waiting = [later]
        elif kinds == ("refresh", "refresh"):
            # either refresh may be kept, and the restart covers both packets
            self.waiting = []
        else:
            self.waiting = [earlier]
        self.restart = True
        return kinds == ("new", "new")

    def decide(self, label, group, now, healthy, ranking, write_back=True, leave=12, either=False):
        """Plane, collision flag and detour flag of an adaptive head at cycle now.

        A head cut after one flit by an adaptive head in the next cycle is entered with write_back=False.
        The plane is None for a packet that the table drops. The packet is entered as a stay that ends
        leave cycles later, or stays open for leave=None until the case closes it with
        FlowTable.leave(table.last, cycle). With either=True, a head may fall inside the expiry window
        when a hit and a pick give it the same plane.
        """
        index, tag = flow_hash(label, self.seed)
        self.follow(now)
        self.previous = (now, not write_back)
        record = self.stay(now, leave)
        if self.restart:
            held = [r for r in self.stays if r[0] <= now and (r[1] is None or r[1] > now)]
            self.holds.append((now, held))
            self.restart = False
        entry = self.lookup(index)
        try:
            stale = entry is None or self.expired(entry, now)
        except ValueError:
            if not either:
                raise
            pick = [p for p in ranking if healthy(p, group)][0]
            hit = entry["plane"]
            if not healthy(hit, group):
                hit = self.next_healthy(hit, group, healthy)
            if pick != hit or entry["tag"] != tag:
                raise
            word = {"plane": pick, "tag": tag, "seen": now, "users": entry["users"] + [record]}
            self.write({"index": index, "kind": "either", "entry": word}, now, not write_back)
            return pick, False, False
        if stale:
            plane = [p for p in ranking if healthy(p, group)][0]
            word = {"plane": plane, "tag": tag, "seen": now, "users": [record]}
            if self.write({"index": index, "kind": "new", "entry": word}, now, not write_back):
                return None, False, False
            return plane, False, False
        collided = entry["tag"] != tag

        # Every head that finds the entry refreshes its last-seen time, a detoured one too.
        word = dict(entry, seen=now, users=entry["users"] + [record])
        self.write({"index": index, "kind": "refresh", "entry": word}, now, not write_back)
        if not healthy(entry["plane"], group):
            return self.next_healthy(entry["plane"], group, healthy), collided, True
        return entry["plane"], collided, False


# CASE

OKAY, SLVERR, DECERR = 0, 2, 3


class Case:
    """Stimulus and predictions of one bench run."""

    def __init__(self, name, watchdog):
        self.name = name
        self.packets = []
        self.cmds = []
        self.flows = {}
        self.flow_count = {}
        self.next_event = 1
        self.seed = 0
        self.auto_collisions = True   # directed flow-table cases set their own
        self.cmd(0x17, 0, watchdog)

    # packets
    def pkt(self, port, vc, length, group, label, **kw):
        p = Packet(len(self.packets), port, vc, length, group, label, **kw)
        self.packets.append(p)
        return p

    def flow_label(self, rng, port):
        """Random label whose flow-table index no other flow of the port uses."""
        used = self.__dict__.setdefault("indices", {}).setdefault(port, set())
        while True:
            label = rng.getrandbits(64)
            index, _ = flow_hash(label, self.seed)
            if index not in used:
                used.add(index)
                return label

    def event(self):
        e = self.next_event
        self.next_event += 1
        assert e < 256
        return e

    # commands
    def cmd(self, op, a=0, b=0):
        assert 0 <= a < (1 << 24) and 0 <= b < (1 << 32)
        self.cmds.append((op << 56) | (a << 32) | b)

    def wait(self, cycles):
        self.cmd(0x01, 0, cycles)

    def axi_wr(self, addr, data, strb=0xF, resp=OKAY, either=False):
        self.cmd(0x02, addr | (strb & 15) << 12 | resp << 16 | int(either) << 18 | 1 << 19, data & 0xFFFFFFFF)

    def axi_rd(self, addr, data=None, mask=0xFFFFFFFF, resp=OKAY, either=False, or_zero=False,
               after_write=False):
        if data is not None:
            self.cmd(0x04, 0, mask)
        a = addr | resp << 16 | int(either) << 18 | int(data is not None) << 19 | int(or_zero) << 20 \
            | int(after_write) << 21
        self.cmd(0x03, a, (data or 0) & 0xFFFFFFFF)

    def health(self, plane, group, up):
        self.cmd(0x05, group | plane << 6 | int(up) << 8)

    def plane_cfg(self, plane, field, value):
        fields = {"delay": 0, "withhold": 1, "qdepth": 2, "init_adaptive": 3, "init_escape": 4, "throttle": 5}
        a = (4 if plane is None else plane) | fields[field] << 4
        self.cmd(0x06, a, value)

    def qdepth(self, depths):
        for plane, depth in enumerate(depths):
            self.plane_cfg(plane, "qdepth", 64 if depth is None else depth)

    def signal(self, e):
        self.cmd(0x07, e)

    def wait_event(self, e, timeout=20000):
        self.cmd(0x08, e, timeout)

    def reset_assert(self, core=False, axi=False):
        self.cmd(0x09, int(core) | int(axi) << 1)

    def reset_release(self, core=False, axi=False):
        self.cmd(0x0A, int(core) | int(axi) << 1)

    def fork_read(self, addr):
        self.cmd(0x0B, addr)

    def wait_ready(self, timeout=400):
        self.cmd(0x0C, 0, timeout)

    def drain(self, quiet=60, timeout=20000):
        self.cmd(0x0D, quiet, timeout)

    def check_counters(self):
        self.cmd(0x0E)

    def measure_start(self):
        self.cmd(0x0F)

    def measure_stop(self, ports=0xF, figure=False, min_gbps=0.0, max_head_gap=None):
        a = ports | int(figure) << 8
        if max_head_gap is not None:
            a |= 1 << 9 | max_head_gap << 12
        self.cmd(0x10, a, int(round(min_gbps * 10)))

    def latency(self, spec, limit):
        self.cmd(0x11, spec, limit)

    def clear_counters(self):
        self.cmd(0x12)

    def health_scan(self, plane, group, up, offset, data):
        self.cmd(0x13, group | plane << 6 | int(up) << 8 | offset << 13, data)

    def health_scan_check(self, axi_bit):
        self.cmd(0x14, axi_bit)

    def check_credits(self):
        self.cmd(0x15)

    def planes_mark(self):
        self.cmd(0x16, 1)

    def planes_check(self):
        self.cmd(0x16, 0)

    def plane_reset(self, plane, after, cycles, init=(64, 64), hold=0, event=0):
        """Arm a reset of one plane receiver, after flits of a 16-flit packet have arrived."""
        assert 4 <= cycles < 256 and 0 < after < 16
        self.cmd(0x19, plane | after << 2 | cycles << 8 | event << 16, init[0] | init[1] << 8 | hold << 16)

    def check_delivered(self, first, last):
        self.cmd(0x1A, first, last)

    def turns_start(self, plane, ports):
        self.cmd(0x1B, 1 | plane << 4 | ports << 8)

    def turns_stop(self, max_run, min_share_pct, max_further=0, strict=False):
        self.cmd(0x1B, 0, max_run | min_share_pct << 8 | max_further << 16 | int(strict) << 24)

    # predictions
    def predict(self):
        for port in range(4):
            mine = [p for p in self.packets if p.port == port]
            link_receive(emission_order(mine))
            for p in mine:
                if p.mode == MODE_GHOST:
                    p.fate = FATE_DISCARD
        for p in self.packets:
            key = (p.port, p.vc, p.label)
            if key not in self.flows:
                self.flows[key] = len(self.flows)
                self.flow_count[key] = 0
            p.flow_id = self.flows[key]
            p.flow_seq = self.flow_count[key]
            self.flow_count[key] += 1
            if p.accepted and p.no_plane is not None:
                p.fate = FATE_DROP if p.no_plane == "drop" else FATE_EITHER
            if p.injection is not None:
                flit, word, bit_a, bit_b, double = p.injection
                effect = injection_effect(word, bit_a, bit_b, double)
                if effect == "poisoned":
                    p.poison_mask |= 1 << flit
                    p.ecc_uncorr += 1
                else:
                    p.ecc_corr += 1
        assert len(self.flows) <= 1024
        # With the reset IDLE_GAP (64 ticks of 256 cycles) no entry expires within a run, so a
        # head collides whenever an earlier adaptive flow of its port holds its index.
        if self.auto_collisions:
            for port in range(4):
                owner = {}
                for p in self.packets:
                    if p.port != port or p.vc != 0 or not p.accepted or p.directed:
                        continue
                    index, tag = flow_hash(p.label, self.seed)
                    owner.setdefault(index, tag)
                    p.collision = int(owner[index] != tag)

    def totals(self):
        result = {}
        for kind in COUNTER_KINDS:
            for port in range(4):
                result[(kind, port)] = 0
        for p in self.packets:
            result[("PKT_IN", p.port)] += p.accepted
            result[("LINK_ERR", p.port)] += p.link_err
            result[("DROP", p.port)] += int(p.fate == FATE_DROP)
            result[("COLLISION", p.port)] += p.collision
            result[("ECC_CORR", p.port)] += p.ecc_corr
            result[("ECC_UNCORR", p.port)] += p.ecc_uncorr
        return result

    def write(self, folder, generator):
        self.predict()
        self.cmds.insert(0, (0x18 << 56) | len(self.packets))
        self.cmds.append(0)
        totals = self.totals()
        head = "// Generated by %s, do not edit.\n" % generator
        with open("%s/%s_cmd.hex" % (folder, self.name), "w") as f:
            f.write(head)
            for c in self.cmds:
                f.write("%016x\n" % c)
        with open("%s/%s_pkt.hex" % (folder, self.name), "w") as f:
            f.write(head)
            either = sum(1 for p in self.packets if p.fate == FATE_EITHER)
            f.write("// %d packets, %d may be dropped\n" % (len(self.packets), either))
            for kind in COUNTER_KINDS:
                f.write("// %-10s %s\n" % (kind, " ".join("%6d" % totals[(kind, n)] for n in range(4))))
            for p in self.packets:
                f.write("%064x\n" % p.pack())
