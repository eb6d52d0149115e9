#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from quad_model import (  # noqa: E402
    DECERR, ID_VALUE, MODE_GAP, MODE_GHOST, MODE_INTERLEAVE, MODE_NO_CREDIT, MODE_ORPHAN, MODE_RESET,
    MODE_TARGET, MODE_WRONG_TAIL,
    REG_ERR_INJ, REG_HASH_SEED, REG_ID, REG_IDLE_GAP, REG_STATUS, REG_TIMER_DIV, SLVERR, Case,
    FlowTable, colliding_label, err_inj_value, flow_hash, health_addr, label_with_new_index,
    plane_counter, port_counter, COUNTER_KINDS,
)

GENERATOR = "model/gen_cases.py"
LINE_RATE_GBPS = 230.0


def label64(rng):
    return rng.getrandbits(64)


# SUSTAINED WORKLOAD

def workload():
    rng = random.Random(11)
    c = Case("workload", 12000)
    c.wait_ready()
    start = c.event()
    for port in range(4):
        label = label64(rng)
        group = rng.randrange(64)
        for i in range(300):
            c.pkt(port, 0, rng.randint(2, 16), group, label, user=rng.randrange(4),
                  sync_event=start if i == 0 else 0)
    c.signal(start)
    c.wait(500)
    c.measure_start()
    c.wait(1500)
    c.measure_stop(figure=True, min_gbps=LINE_RATE_GBPS)

    # Every port is backlogged on a plane of its own, so each one must carry a flit in every cycle
    # of the window and not merely reach the rate.
    for port in range(4):
        stop_busy(c, 1 << port, 0)
    c.drain()
    c.check_counters()
    c.check_credits()
    return c


# ZERO-LOAD LATENCY

def latency():
    rng = random.Random(12)
    c = Case("latency", 8000)
    c.wait_ready()
    shots = []
    for port in range(4):
        for vc in range(2):
            for length in (2, 5, 16):
                shots.append((port, vc, length))
    rng.shuffle(shots)
    for port, vc, length in shots:
        e = c.event()
        c.pkt(port, vc, length, rng.randrange(64), label64(rng), sync_event=e)
        c.signal(e)
        c.wait(60)
    c.drain()
    c.latency(8, 9)
    c.check_counters()
    return c


# BACK-TO-BACK TWO-FLIT PACKETS (DR-01)

def b2b():
    rng = random.Random(13)
    c = Case("b2b", 60000)
    c.wait_ready()
    for port, vc, group in ((0, 0, 21), (2, 1, 6)):
        e = c.event()
        label = label64(rng)
        for i in range(900):
            c.pkt(port, vc, 2, group, label, user=i & 3, sync_event=e if i == 0 else 0)
        c.signal(e)
        c.wait(300)
        c.measure_start()
        c.wait(1000)
        c.measure_stop(ports=1 << port, min_gbps=LINE_RATE_GBPS)
        c.drain()

    # the two VCs of a port take turns packet by packet
    for port in range(4):
        e = c.event()
        labels = (label64(rng), label64(rng))
        for i in range(360):
            vc = i & 1
            c.pkt(port, vc, 2, 4 * port + 1, labels[vc], user=i & 3, sync_event=e if i == 0 else 0)
        c.signal(e)
        c.wait(200)
        c.measure_start()
        c.wait(400)
        c.measure_stop(ports=1 << port, min_gbps=LINE_RATE_GBPS)
        c.drain()
    c.check_counters()
    c.check_credits()

    turns_of_changing_lengths(c)
    return c


# FAIRNESS ON ONE PLANE (DR-03)

def fairness():
    rng = random.Random(14)
    c = Case("fairness", 110000)
    c.wait_ready()
    half = LINE_RATE_GBPS / 2

    # escape packets of ports 1 and 2 meet on plane 2
    e = c.event()
    for port, group in ((1, 6), (2, 10)):
        label = label64(rng)
        for i in range(80):
            c.pkt(port, 1, 16, group, label, sync_event=e if i == 0 else 0)
    c.signal(e)
    c.wait(200)
    c.measure_start()
    c.wait(1600)
    c.measure_stop(ports=0b0110, min_gbps=half * 0.97, max_head_gap=48)
    c.drain()

    # adaptive flows of ports 0 and 3 whose groups are up on plane 3 only
    for group in (33, 34):
        for plane in range(3):
            c.health(plane, group, False)
    c.wait(20)
    e = c.event()
    for port, group in ((0, 33), (3, 34)):
        label = label64(rng)
        for i in range(80):
            c.pkt(port, 0, 16, group, label, exp_plane=3, sync_event=e if i == 0 else 0)
    c.signal(e)
    c.wait(200)
    c.measure_start()
    c.wait(1600)
    c.measure_stop(ports=0b1001, min_gbps=half * 0.97, max_head_gap=48)
    c.drain()
    for group in (33, 34):
        for plane in range(3):
            c.health(plane, group, True)
    c.check_counters()
    c.check_credits()

    # PLANE CREDITS RUN OUT
    # With no credit returns, four packets leave 11 of 64 credits on the plane, so the fifth,
    # 12 flits long, must wait for the release. Each port drives its own plane in each round,
    # and adaptive flows are held to that plane by the health of their group.
    lengths = (13, 12, 12, 16, 12)
    for vc in range(2):
        for shift in range(4):
            c.plane_cfg(None, "withhold", 1)
            start = c.event()
            done = []
            for port in range(4):
                target = (port + shift) % 4
                if vc:
                    group = 4 * (port + 1) + target
                    label = label64(rng)
                else:
                    group = 56 + port
                    c.health(target, group, True)
                    for plane in range(4):
                        if plane != target:
                            c.health(plane, group, False)
                    label = c.flow_label(rng, port)
                done.append(c.event())
                for i, length in enumerate(lengths):
                    c.pkt(port, vc, length, group, label, exp_plane=target, sync_event=start if i == 0 else 0,
                          post_event=done[-1] if i == len(lengths) - 1 else 0)
            c.wait(30)
            c.signal(start)
            for e in done:
                c.wait_event(e, 2000)
            c.wait(60)
            c.plane_cfg(None, "withhold", 0)
            c.drain()
            c.wait(80)
    for port in range(4):
        for plane in range(4):
            c.health(plane, 56 + port, True)
    c.check_counters()
    c.check_credits()

    def only_on(group, plane):
        for other in range(4):
            c.health(other, group, other == plane)

    # LONG PACKET ON A SLOW PLANE
    # Plane 0 returns one adaptive credit every two cycles while ports 1 and 2 keep 2-flit packets
    # waiting for it. Every grant waits for 16 credits, so port 0's 16-flit packet is eligible
    # whenever a short one is, and it is granted before three more grants go to them. Its head is at
    # the crossbar queue 5 cycles after the link pins, 16 credits gather in 32 cycles from none, three
    # 2-flit grants take 4 cycles of returns each and the head reaches the plane pins 2 cycles after
    # its grant, so 5 + 32 + 12 + 2 = 51 cycles, which we round up to 60.
    for group, port in ((48, 0), (49, 1), (50, 2)):
        only_on(group, 0)
    c.wait(20)
    c.plane_cfg(0, "throttle", 2)
    start = c.event()
    for port, group in ((1, 49), (2, 50)):
        label = c.flow_label(rng, port)
        for i in range(200):
            c.pkt(port, 0, 2, group, label, exp_plane=0, sync_event=start if i == 0 else 0)
    c.signal(start)
    c.wait(300)
    label = c.flow_label(rng, 0)
    for _ in range(3):
        e = c.event()
        c.pkt(0, 0, 16, 48, label, exp_plane=0, max_wait=60, sync_event=e)
        c.signal(e)
        c.wait(150)
    c.drain()
    c.plane_cfg(0, "throttle", 0)
    for group in (48, 49, 50):
        for plane in range(4):
            c.health(plane, group, True)

    # TURNS ON PLANE 0 WHILE OTHER PLANES ADVANCE THE PRIORITY
    # Ports 0 and 1 send back-to-back 4-flit packets to plane 0 alone. Ports 2 and 3 keep the
    # other planes granting, in some rounds at every cycle, so that the rotating priority moves in
    # step with the boundaries of plane 0. The two ports must still take turns on plane 0.
    only_on(40, 0)
    only_on(41, 0)
    for plane in (1, 2, 3):
        only_on(41 + plane, plane)
    c.wait(60)
    rounds = [
        (2, 2, 0),
        (2, 2, 1),
        (4, 4, 1),
        (4, 2, 2),
    ]
    for length2, length3, stagger in rounds:
        events = [c.event() for _ in range(4)]
        streams = [
            (0, 4, [40]),
            (1, 4, [41]),
            (2, length2, [42, 43]),
            (3, length3, [44, 43]),
        ]
        for port, length, groups in streams:
            labels = [c.flow_label(rng, port) for _ in groups]
            count = 90 if port < 2 else 660 // length
            for i in range(count):
                k = i % len(groups)
                c.pkt(port, 0, length, groups[k], labels[k], exp_plane=groups[k] - 41 if groups[k] > 41 else 0,
                      sync_event=events[port] if i == 0 else 0)
        for port in range(4):
            c.signal(events[port])
            if stagger:
                c.wait(stagger)
        c.wait(100)
        c.turns_start(0, 0b0011)
        c.wait(500)
        c.turns_stop(1, 45, 1, strict=True)
        c.drain()
    for group in range(40, 45):
        for plane in range(4):
            c.health(plane, group, True)
    c.check_counters()
    c.check_credits()

    # ESCAPE PACKETS PASS A WAITING ADAPTIVE PACKET
    # Another port spends the 64 adaptive credits of the stalled plane, so the adaptive packet at
    # the front of port n waits 400 cycles for its grant. It is longer than two flits, so only a
    # request of the other VC may join its request. Escape packets sent behind it on port n, some of
    # them to the stalled plane, each find their VC empty and their plane free with credits, so
    # every head must leave within the 9-cycle latency limit of the latency run.
    escape_wait = 9
    for port, length in enumerate((3, 9, 16, 5)):
        stalled = (port + 2) % 4
        spender = (port + 1) % 4
        group = 24 + port
        only_on(group, stalled)
        c.plane_cfg(stalled, "withhold", 1)
        c.wait(20)
        start = c.event()
        sent = c.event()
        label = c.flow_label(rng, spender)
        for i in range(4):
            c.pkt(spender, 0, 16, group, label, exp_plane=stalled, sync_event=start if i == 0 else 0,
                  post_event=sent if i == 3 else 0)
        c.signal(start)
        c.wait_event(sent, 2000)
        c.wait(60)
        start = c.event()
        c.pkt(port, 0, length, group, c.flow_label(rng, port), exp_plane=stalled, sync_event=start)
        for i in range(8):
            c.pkt(port, 1, rng.randint(2, 8), 4 * rng.randrange(6) + (stalled + i) % 4, label64(rng),
                  wait_cycles=24, max_wait=escape_wait)
        c.signal(start)
        c.wait(400)
        c.plane_cfg(stalled, "withhold", 0)
        c.drain()
        for plane in range(4):
            c.health(plane, group, True)
    c.check_counters()
    c.check_credits()

    # TURNS ON THE ONLY HEALTHY PLANE
    # Every group is up on plane p alone while ports p and p + 1 send it packets of 2 to 4 flits, the
    # even groups from one port and the odd groups from the other. A request that waits behind the
    # other port's packet has its plane checked against the health table in every cycle, so a bit
    # that reads down there sends the request back and the other port takes grant after grant. The
    # window covers all 32 groups of each port, and so every bit of the table once.
    for plane in range(4):
        for other in range(4):
            for word in range(2):
                c.axi_wr(health_addr(other, word), 0xFFFF_FFFF if other == plane else 0)
        c.wait(20)
        ports = (plane, (plane + 1) % 4)
        events = [c.event() for _ in ports]
        for side, port in enumerate(ports):
            groups = list(range(side, 64, 2))
            labels = [c.flow_label(rng, port) for _ in groups]
            for i in range(48):
                k = i % len(groups)
                c.pkt(port, 0, rng.randint(2, 4), groups[k], labels[k], exp_plane=plane,
                      sync_event=events[side] if i == 0 else 0)
        for e in events:
            c.signal(e)
        c.wait(16)
        c.turns_start(plane, 1 << ports[0] | 1 << ports[1])
        c.wait(240)
        c.turns_stop(3, 45)
        c.drain()
    for plane in range(4):
        for word in range(2):
            c.axi_wr(health_addr(plane, word), 0xFFFF_FFFF)
    c.check_counters()
    c.check_credits()

    escape_past_two_waits(c)
    escape_at_grant(c, range(24, 44))
    turns_of_pairs(c)
    ties_after_long_packet(c)
    turns_of_many(c)
    turns_of_short_packets(c)
    return c


# FOUR LONG FLOWS ON STAGGERED CYCLES (DR-05)

def flows4():
    rng = random.Random(15)
    c = Case("flows4", 16000)
    c.wait_ready()
    rounds = [
        ((0, 1, 2, 3), 1),
        ((3, 2, 1, 0), 2),
        ((1, 3, 0, 2), 5),
        ((2, 0, 3, 1), 40),
    ]
    for order, spacing in rounds:
        events = {}
        for port in range(4):
            events[port] = c.event()
            label = label64(rng)
            group = rng.randrange(64)
            for i in range(70):
                c.pkt(port, 0, 16, group, label, sync_event=events[port] if i == 0 else 0)
        for k, port in enumerate(order):
            c.signal(events[port])
            if k < 3:
                c.wait(spacing)
        c.wait(350)
        c.measure_start()
        c.wait(500)
        c.measure_stop(min_gbps=LINE_RATE_GBPS)
        c.drain()
    c.check_counters()
    c.check_credits()
    return c


# RESETS IN MID-TRAFFIC (DR-06)

def resets():
    rng = random.Random(16)
    c = Case("resets", 12000)
    c.wait_ready()
    c.health(2, 9, False)
    c.health(0, 40, False)
    c.wait(10)
    start = c.event()
    for port in range(4):
        label = label64(rng)
        group = (3, 17, 50, 61)[port]
        for i in range(330):
            c.pkt(port, 0, rng.randint(2, 16), group, label, user=rng.randrange(4),
                  sync_event=start if i == 0 else 0)
    c.signal(start)
    c.wait(600)

    # core reset alone
    c.reset_assert(core=True)
    c.wait(6)
    c.axi_wr(REG_HASH_SEED, 0x1111_0000, resp=SLVERR)
    c.reset_release(core=True)
    c.axi_wr(REG_HASH_SEED, 0x0000_2222, either=True)
    c.axi_rd(REG_HASH_SEED, 0x0000_2222, or_zero=True, after_write=True)
    c.wait_ready()
    c.planes_mark()
    c.wait(40)
    c.axi_rd(health_addr(2, 0), 0xFFFF_FFFF & ~(1 << 9))
    c.axi_rd(health_addr(0, 1), 0xFFFF_FFFF & ~(1 << 8))
    c.wait(260)

    # AXI reset alone, with a read in flight
    c.measure_start()
    c.wait(100)
    c.fork_read(REG_STATUS)
    c.wait(3)
    c.reset_assert(axi=True)
    c.wait(12)
    c.reset_release(axi=True)
    c.axi_rd(REG_ID, ID_VALUE)
    c.axi_rd(REG_HASH_SEED, 0x0000_2222, or_zero=True)
    c.axi_wr(REG_IDLE_GAP, 40)
    c.axi_rd(REG_IDLE_GAP, 40, mask=0xFFF)
    c.wait(300)
    # Credit returns trail the freed slots by up to one a cycle after the reset, so the
    # senders lose an occasional cycle at a packet start until they get ahead again.
    c.measure_stop(min_gbps=LINE_RATE_GBPS * 0.95)
    c.planes_check()
    c.drain()
    c.check_counters()
    c.check_credits()

    def only_on(group, plane):
        for other in range(4):
            c.health(other, group, other == plane)

    # The seed written after the core reset may or may not have taken effect, so new flows take
    # indices that no flow of their port has used under either seed.
    seeds = (0, 0x2222)
    taken = {port: {(seed, flow_hash(p.label, seed)[0]) for p in c.packets if p.port == port for seed in seeds}
             for port in range(4)}

    def safe_label(port):
        while True:
            label = label64(rng)
            keys = {(seed, flow_hash(label, seed)[0]) for seed in seeds}
            if not keys & taken[port]:
                taken[port] |= keys
                return label

    # PLANE 1 RESETS ALONE
    # The plane resets four flits into a 16-flit packet, which the quad must abandon. The first
    # reset is short, so the plane is back before that packet's tail is read. The second is long and
    # the plane then gives only 16 initial credits and holds its returns, so a credit pulse counted
    # in the reset, or one missed in the cycle of the rise, shows as an overrun or a stall.
    only_on(30, 1)
    c.wait(20)
    start = c.event()
    first = len(c.packets)
    label = safe_label(1)
    for i in range(90):
        c.pkt(1, 0, 16, 30, label, exp_plane=1, sync_event=start if i == 0 else 0)
    for port in (0, 2, 3):
        label = safe_label(port)
        group = (5, 26, 39)[port - 1 if port else 0]
        for i in range(160):
            if i % 4 == 3:
                c.pkt(port, 0, 2, 30, safe_label(port), exp_plane=1)
            else:
                c.pkt(port, i % 2, rng.randint(2, 16), group, label if i % 2 == 0 else label64(rng),
                      user=rng.randrange(4), sync_event=start if i == 0 else 0)
    c.signal(start)
    c.wait(200)
    back = c.event()
    c.plane_reset(1, 4, 5, init=(64, 64), event=back)
    c.wait_event(back, 2000)
    c.wait(300)
    back = c.event()
    c.plane_reset(1, 6, 24, init=(16, 16), hold=200, event=back)
    c.wait_event(back, 2000)
    c.wait(400)
    c.drain()
    c.check_delivered(first, len(c.packets) - 1)
    c.check_counters()
    c.check_credits()

    # LINK SENDERS RESET ALONE
    # Plane 2 returns a credit every second cycle, so ports 2 and 3 have flits queued when their
    # senders reset in the middle of a packet. Port 2 cuts an adaptive packet and drives a ghost packet
    # while its ready is low, port 3 cuts an escape packet. Each sends a packet without credits in the
    # cycle its ready rises, then goes on with its script.
    only_on(31, 2)
    c.plane_cfg(2, "throttle", 2)
    c.wait(20)
    start = c.event()
    first = len(c.packets)
    for port, vc in ((2, 0), (3, 1)):
        label = safe_label(port)
        for i in range(60):
            group = 31 if vc == 0 else rng.choice((2, 6, 10, 14, 18, 22))
            if i == 30:
                c.pkt(port, vc, 10, group, label, nflits=5, mode=MODE_RESET, reset_cycles=6 if vc == 0 else 4,
                      chain=True)
                if vc == 0:
                    c.pkt(port, 0, 3, 31, label64(rng), mode=MODE_GHOST, chain=True)
                c.pkt(port, vc, 2, group, label64(rng), mode=MODE_NO_CREDIT)
            else:
                c.pkt(port, vc, rng.randint(2, 16), group, label, user=rng.randrange(4),
                      sync_event=start if i == 0 else 0)
    c.signal(start)
    c.drain()
    c.plane_cfg(2, "throttle", 0)
    c.check_delivered(first, len(c.packets) - 1)
    for group in (30, 31):
        for plane in range(4):
            c.health(plane, group, True)
    c.check_counters()
    c.check_credits()

    # BOTH RESETS TOGETHER
    # The axi_clk divider may stop only while both resets are low, so each release order is tried
    # and the slave must answer again once both are high.
    for first, second in (({"axi": True}, {"core": True}), ({"core": True}, {"axi": True})):
        c.reset_assert(core=True, axi=True)
        c.wait(24)
        c.reset_release(**first)
        c.wait(12)
        c.reset_release(**second)
        c.wait_ready()
        c.axi_rd(REG_ID, ID_VALUE)
        c.axi_wr(REG_IDLE_GAP, 40)
        c.axi_rd(REG_IDLE_GAP, 40, mask=0xFFF)
    return c


# BUFFER ERROR INJECTION (DR-08)

def err_inj():
    rng = random.Random(17)
    c = Case("err_inj", 20000)
    c.wait_ready()
    shots = []
    kinds = ("head", "body", "tail")
    for bit in range(54):
        shots.append((4, bit, 0, False, kinds[bit % 3]))
    for lane in range(4):
        for j, bit in enumerate((0, 17, 38, 63)):
            shots.append((lane, bit, 0, False, kinds[(lane + j) % 3]))
    for j, bit in enumerate(range(0, 54, 2)):
        shots.append((4, bit, bit + 1, True, kinds[j % 3]))
    for j, (a, b) in enumerate(((7, 8), (31, 32), (47, 48), (5, 50), (12, 40))):
        shots.append((4, a, b, True, kinds[j % 3]))
    for lane in range(4):
        for j, kind in enumerate(kinds):
            a = rng.randrange(64)
            b = (a + 1 + rng.randrange(63)) % 64
            shots.append((lane, a, b, True, kind))
    assert len(shots) <= 120
    for i, (word, bit_a, bit_b, double, kind) in enumerate(shots):
        port = i % 4
        vc = (i // 4) % 2
        length = rng.randint(3, 16)
        flit = {"head": 0, "tail": length - 1}.get(kind, rng.randint(1, length - 2))
        go = c.event()
        done = c.event()
        p = c.pkt(port, vc, length, rng.randrange(64), label64(rng), user=rng.randrange(4),
                  sync_event=go, post_event=done)
        p.injection = (flit, word, bit_a, bit_b, double)
        c.axi_wr(REG_ERR_INJ, err_inj_value(port, vc, word, bit_a, bit_b, double, flit))
        c.signal(go)
        c.wait_event(done, 2000)
        c.wait(24)
        c.axi_rd(REG_ERR_INJ, 0, mask=1 << 31)

    c.drain()
    c.check_counters()

    # RE-ARMING AROUND THE HIT
    # ERR_INJ is written again, unchanged, as soon as packet A is released on port 0, so that the
    # write lands before, on or after the hit as the skip steps from 0 to 7. Every write with arm set
    # starts a new shot, so the second write corrupts exactly one flit of A to C and arm then reads 0.
    # Whether the first shot fired before it was replaced depends on the cycle in which the write
    # lands, which the pins do not show. Both shots therefore flip a single bit, which is corrected,
    # so every flit arrives clean, and the counters are cleared after the sweep.
    for skip in range(8):
        word = skip % 4
        bit = rng.randrange(64)
        value = err_inj_value(0, 0, word, bit, 0, False, skip)
        group = rng.randrange(64)

        go = c.event()
        c.axi_wr(REG_ERR_INJ, value)
        c.pkt(0, 0, 16, group, label64(rng), sync_event=go)
        c.pkt(0, 0, 16, group, label64(rng))
        c.pkt(0, 0, 16, group, label64(rng))
        c.signal(go)
        c.axi_wr(REG_ERR_INJ, value)
        c.wait(80)
        c.axi_rd(REG_ERR_INJ, 0, mask=1 << 31)
    c.drain()
    c.clear_counters()

    # NEW SHOT WHILE ARMED
    # A shot with skip 15 counts the flits of packet D and is then replaced, with no write of 0
    # between, by one whose skip counts from its own write and hits packet E. Arm reads 0 after the hit.
    for skip in range(8):
        word = skip % 4
        bit_a = rng.randrange(64)
        bit_b = (bit_a + 1 + rng.randrange(63)) % 64
        group = rng.randrange(64)

        go = c.event()
        c.axi_wr(REG_ERR_INJ, err_inj_value(0, 0, word, bit_a, bit_b, True, 15))
        c.pkt(0, 0, skip + 2, group, label64(rng), sync_event=go)
        c.signal(go)
        c.wait(60)

        go = c.event()
        c.axi_wr(REG_ERR_INJ, err_inj_value(0, 0, word, bit_a, bit_b, True, skip + 1))
        p = c.pkt(0, 0, 16, group, label64(rng), sync_event=go)
        p.injection = (skip + 1, word, bit_a, bit_b, True)
        c.pkt(0, 0, 16, group, label64(rng))
        c.signal(go)
        c.wait(70)
        c.axi_rd(REG_ERR_INJ, 0, mask=1 << 31)

    # CLEARED AND ARMED AGAIN
    go = c.event()
    c.axi_wr(REG_ERR_INJ, 0)
    c.axi_wr(REG_ERR_INJ, err_inj_value(0, 0, 4, 20, 21, True, 5))
    p = c.pkt(0, 0, 16, rng.randrange(64), label64(rng), sync_event=go)
    p.injection = (5, 4, 20, 21, True)
    c.signal(go)
    c.wait(70)
    c.axi_rd(REG_ERR_INJ, 0, mask=1 << 31)
    c.drain()
    c.check_counters()
    c.check_credits()
    return c


# LINK PROTOCOL ERRORS AND ESCAPE ADMISSION (DR-02, DR-09)

def link_errors():
    rng = random.Random(18)
    c = Case("link_errors", 55000)
    c.wait_ready()
    phase_a = c.event()

    def normal(port, vc, length=None, **kw):
        if length is None:
            length = rng.randint(2, 16)
        return c.pkt(port, vc, length, rng.randrange(64), label64(rng),
                     user=rng.randrange(4), **kw)

    # port 0: VCs interleaved inside packets
    normal(0, 0, sync_event=phase_a)
    normal(0, 0, 6, mode=MODE_INTERLEAVE)
    normal(0, 1, 5)
    normal(0, 0, wait_cycles=5)
    normal(0, 1)
    normal(0, 1, 16, mode=MODE_INTERLEAVE)
    normal(0, 0, 16)
    normal(0, 0)

    # port 1: bad lengths, a one-flit packet followed at once by a head
    normal(1, 0, sync_event=phase_a)
    normal(1, 0, 1, chain=True)
    normal(1, 0, 4)
    normal(1, 0, 0, nflits=3)
    normal(1, 0, 17)
    normal(1, 1, 31, nflits=4)
    normal(1, 1, 1, chain=True)
    normal(1, 1, 3)
    normal(1, 0)

    # port 2: head before tail, wrong tail bits
    normal(2, 0, sync_event=phase_a)
    normal(2, 0, 8, nflits=4, chain=True)
    normal(2, 0, 5)
    normal(2, 0, 6, mode=MODE_WRONG_TAIL, mode_arg=3)
    normal(2, 1, 4, mode=MODE_WRONG_TAIL, mode_arg=9)
    normal(2, 0)
    normal(2, 1, 10, nflits=3, chain=True)
    normal(2, 0, 7)
    normal(2, 0, 8, mode=MODE_GAP, mode_arg=3)
    normal(2, 0)

    # port 3: body flits without a head, more interleaving
    normal(3, 0, 3, mode=MODE_ORPHAN, sync_event=phase_a)
    normal(3, 0)
    normal(3, 1, 2, mode=MODE_ORPHAN)
    normal(3, 1, 9, mode=MODE_INTERLEAVE)
    normal(3, 0, 4)
    normal(3, 1, 16, nflits=15, chain=True)
    normal(3, 1, 2)
    normal(3, 1, 5, mode=MODE_GAP, mode_arg=0)
    normal(3, 0)

    c.signal(phase_a)
    c.drain()
    c.check_credits()
    c.check_counters()

    # port 0 on a stalled plane 3: credit overrun and escape admission
    c.plane_cfg(3, "withhold", 1)
    c.qdepth([40, 40, 40, 0])
    c.wait(10)
    phase_b = c.event()
    label = label64(rng)
    group = 12
    for i, length in enumerate((16, 16, 16, 16, 16, 16, 16, 12)):
        c.pkt(0, 0, length, group, label, exp_plane=3, sync_event=phase_b if i == 0 else 0)
    # 60 flits stuck, so 4 credits left for a 6-flit packet
    c.pkt(0, 0, 6, group, label, mode=MODE_TARGET, held_target=4, exp_plane=3)
    escape_group = 15
    elabel = label64(rng)
    for length in (16, 16, 16, 16, 16, 16, 12):
        c.pkt(0, 1, length, escape_group, elabel)
    # 44 escape flits stuck: 4 credits and 20 free slots
    c.pkt(0, 1, 8, escape_group, elabel, mode=MODE_TARGET, held_target=4)
    c.pkt(0, 1, 4, escape_group, elabel, mode=MODE_TARGET, held_target=4)
    c.signal(phase_b)
    c.drain(quiet=200)
    c.wait(100)
    c.plane_cfg(3, "withhold", 0)
    c.qdepth([None] * 4)
    c.drain()
    c.check_credits()
    c.check_counters()

    used = {flow_hash(p.label, 0)[0] for p in c.packets if p.port == 0}

    def fresh_label():
        label = label_with_new_index(0, used, label64(rng))
        used.add(flow_hash(label, 0)[0])
        return label

    # IDLE CYCLE INSIDE A PACKET
    for gap_after in (0, 1, 2):
        e = c.event()
        c.pkt(0, 1, 4, 3, label64(rng), mode=MODE_GAP, mode_arg=gap_after, sync_event=e)
        c.signal(e)
        c.wait(40)
    e = c.event()
    c.pkt(0, 0, 16, 3, fresh_label(), mode=MODE_GAP, mode_arg=9, sync_event=e)
    c.signal(e)
    c.drain()
    c.check_credits()
    c.check_counters()

    # DISCARDED HEAD WITH CREDIT
    # Plane 2 takes 64 flits on its initial credits and the other 64 fill the VC buffer, so the
    # sender ends with no credit and its last head must be refused.
    c.plane_cfg(None, "withhold", 1)
    c.qdepth([40, 40, 0, 40])
    c.wait(10)
    start = c.event()
    refused = c.event()
    c.pkt(0, 0, 1, 4, label64(rng), nflits=2, sync_event=start)
    label = fresh_label()
    for _ in range(8):
        c.pkt(0, 0, 16, 4, label, exp_plane=2)
    c.pkt(0, 0, 4, 4, label, mode=MODE_TARGET, held_target=0, post_event=refused)
    c.signal(start)
    c.wait_event(refused, 3000)
    c.wait(20)
    c.plane_cfg(None, "withhold", 0)
    c.qdepth([None] * 4)
    c.drain()
    c.check_credits()
    c.check_counters()

    # HEAD AFTER ONE FLIT
    # X is cut by Y's head one cycle later. Y reads the table in the cycle of X's write-back, which
    # waits a cycle and is forwarded to Y's read of the same entry, so Y collides with X's new entry.
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, 64)
    table = FlowTable(0, 64, 0)
    health = {}
    now = [0]

    def healthy(plane, group):
        return health.get((plane, group), True)

    def wait(cycles):
        c.wait(cycles)
        now[0] += cycles

    def steer(plane):
        depths = [40] * 4
        depths[plane] = 0
        c.qdepth(depths)
        wait(10)
        return [plane] + [q for q in range(4) if q != plane]

    def head(label, group, ranking, at, write_back=True, **kw):
        plane, collided, _ = table.decide(label, group, now[0] + at, healthy, ranking, write_back)
        p = c.pkt(0, 0, 2, group, label, exp_plane=plane, **kw)
        p.collision = int(collided)
        p.directed = True
        return p

    for plane in (0, 1, 3):
        health[(plane, 2)] = False
        c.health(plane, 2, False)
    ranking = steer(0)
    lx = fresh_label()
    ly = colliding_label(lx, 0, label64(rng))
    used.add(flow_hash(ly, 0)[0])
    e = c.event()
    head(lx, 1, ranking, 0, False, nflits=1, chain=True, sync_event=e)
    head(ly, 2, ranking, 1)
    c.signal(e)
    wait(30)

    # An escape head reads no table, so the cut head's write-back meets no read.
    lx2 = fresh_label()
    lz = colliding_label(lx2, 0, label64(rng))
    e = c.event()
    head(lx2, 1, ranking, 0, nflits=1, chain=True, sync_event=e)
    c.pkt(0, 1, 2, 2, label64(rng))
    c.signal(e)
    wait(10)
    e = c.event()
    head(ly, 2, ranking, 0, sync_event=e)
    c.signal(e)
    ranking = steer(3)
    e = c.event()
    head(lz, 5, ranking, 0, sync_event=e)
    c.signal(e)
    wait(33)

    # X finds its own entry, which Y's collisions refreshed without moving it
    e = c.event()
    head(lx, 1, ranking, 0, sync_event=e)
    c.signal(e)
    wait(30)
    assert [p.exp_plane for p in c.packets[-7:]] == [0, 2, 0, 4, 2, 0, 0]
    assert [p.collision for p in c.packets[-7:]] == [0, 1, 0, 0, 1, 1, 0]
    for plane in (0, 1, 3):
        c.health(plane, 2, True)
    c.axi_wr(REG_TIMER_DIV, 255)
    c.qdepth([None] * 4)
    c.drain()
    c.check_credits()
    c.check_counters()

    # VC INTERLEAVING AND LENGTH BOUNDS ON EVERY PORT
    # Entries aged quickly while TIMER_DIV was 0, so each packet here takes an index of its own.
    taken = {port: {flow_hash(p.label, 0)[0] for p in c.packets if p.port == port} for port in range(4)}

    def single(port, vc, length, **kw):
        label = label_with_new_index(0, taken[port], label64(rng))
        taken[port].add(flow_hash(label, 0)[0])
        return c.pkt(port, vc, length, rng.randrange(64), label, user=rng.randrange(4), **kw)

    phase_c = c.event()
    for port in range(4):
        single(port, 0, 6, mode=MODE_INTERLEAVE, sync_event=phase_c)
        single(port, 1, 5)
        single(port, 1, 4, mode=MODE_INTERLEAVE)
        single(port, 0, 7)
        for vc in range(2):
            for length in (0, 1, 17, 31):
                single(port, vc, length, nflits=3)
            single(port, vc, 2)
            single(port, vc, 16)
    c.signal(phase_c)
    c.drain()
    c.check_credits()
    c.check_counters()

    # WAITING ESCAPE PACKETS
    # Plane 3 has spent its escape credits, so a port's escape packet for plane 3 waits at the front
    # with more packets queued behind it. Once plane 3 goes down for their group, the packets for it
    # are dropped at the front and the others must keep their own planes. The queue length changes
    # from round to round so that the stalled packets fall on different descriptor slots.
    for port in range(4):
        c.plane_cfg(3, "withhold", 1)
        e = c.event()
        sent = c.event()
        for i in range(4):
            c.pkt((port + 1) % 4, 1, 16, 3, label64(rng), sync_event=e if i == 0 else 0,
                  post_event=sent if i == 3 else 0)
        c.signal(e)
        c.wait_event(sent, 2000)
        c.wait(60)
        for k in range(8):
            group = 4 * (k + 1) + 3
            e = c.event()
            c.pkt(port, 1, 2, group, label64(rng), sync_event=e, no_plane="drop")
            for j in range(3 + k):
                if j % 3 == 2:
                    c.pkt(port, 1, 2, group, label64(rng), no_plane="drop")
                else:
                    c.pkt(port, 1, 2, 4 * rng.randrange(16) + (j + k) % 3, label64(rng))
            c.signal(e)
            c.wait(40)
            c.health(3, group, False)
            c.wait(40)
        c.plane_cfg(3, "withhold", 0)
        for k in range(8):
            c.health(3, 4 * (k + 1) + 3, True)
        c.drain()
        c.wait(100)

    c.check_credits()
    c.check_counters()

    # CUT AFTER CUT-THROUGH
    # Port 0's 12-flit packet finds an empty buffer and a free plane 0, so its head leaves before
    # the sender breaks off after eight flits, with an escape head or with a reset of its own. The
    # packet must leave at its full length with poisoned fill flits, and plane 0 must go on carrying
    # the other ports' packets.
    def unused_label(port):
        taken = {flow_hash(p.label, 0)[0] for p in c.packets if p.port == port}
        return label_with_new_index(0, taken, label64(rng))

    for plane in range(1, 4):
        c.health(plane, 9, False)
    c.wait(20)
    for variant in ("escape", "reset"):
        e = c.event()
        if variant == "escape":
            c.pkt(0, 0, 12, 9, unused_label(0), nflits=8, chain=True, cut_check=True, exp_plane=0, sync_event=e)
            c.pkt(0, 1, 4, 14, label64(rng))
        else:
            c.pkt(0, 0, 12, 9, unused_label(0), nflits=8, mode=MODE_RESET, reset_cycles=4, cut_check=True,
                  exp_plane=0, sync_event=e)
        c.signal(e)
        c.wait(30)
        e = c.event()
        first = len(c.packets)
        for port in (1, 2, 3):
            label = unused_label(port)
            for i in range(3):
                c.pkt(port, 0, 4, 9, label, exp_plane=0, max_wait=80, sync_event=e if i == 0 else 0)
        c.pkt(0, 0, 4, 9, unused_label(0), exp_plane=0, max_wait=80)
        c.signal(e)
        c.wait(150)
        c.check_delivered(first, len(c.packets) - 1)
    for plane in range(1, 4):
        c.health(plane, 9, True)
    c.drain()
    c.check_credits()
    c.check_counters()

    # CUT POINTS IN EVERY DESCRIPTOR
    # The cut point is kept with the packet's descriptor, so 64 adaptive packets in a row are cut on
    # port 0 and every descriptor of the VC holds a cut packet twice. The first 32 are cut after 4 to
    # 7 or 12 to 14 flits and the next 32 after 15 less that count, so each bit of the count is seen
    # set and clear in every descriptor. Plane 1 throttles its returns in the second half, so those
    # packets also wait in the buffer.
    for plane in (0, 2, 3):
        c.health(plane, 10, False)
    c.wait(20)
    label = unused_label(0)
    counts = [(4, 5, 6, 7, 12, 13, 14)[j % 7] for j in range(32)]
    counts += [15 - k for k in counts]
    for half in range(2):
        if half:
            c.plane_cfg(1, "throttle", 3)
        e = c.event()
        for j in range(32):
            k = counts[32 * half + j]
            length = rng.randint(k + 1, 16)
            kw = dict(exp_plane=1, sync_event=e if j == 0 else 0)
            how = j % 3
            if how == 0:
                c.pkt(0, 0, length, 10, label, mode=MODE_GAP, mode_arg=k - 1, **kw)
            elif how == 1:
                c.pkt(0, 0, length, 10, label, nflits=k, chain=True, **kw)
                c.pkt(0, 1, 2, 4 * rng.randrange(3, 16) + 2, label64(rng))
            else:
                c.pkt(0, 0, length, 10, label, mode=MODE_WRONG_TAIL, mode_arg=k, **kw)
        c.signal(e)
        c.drain()
    c.plane_cfg(1, "throttle", 0)
    for plane in (0, 2, 3):
        c.health(plane, 10, True)
    c.check_credits()
    c.check_counters()

    front_check_after_drop(c)
    last_plane_lost_while_waiting(c)
    lost_pick(c, rng)
    rejects = [(length, order, offset) for length, order in ((4, ("other", "flow", "other")),
                                                              (3, ("flow", "other", "other")))
               for offset in range(8)]
    reject_during_front_checks(c, 3, rejects)
    reject_during_front_checks(c, 2, rejects)
    withdrawals = [(length, (wait,), shift, 5, False) for length, shift in ((2, 0), (4, 1))
                   for wait in range(0, 24, 2)]
    withdrawals += [(length, (), shift, change_at, True) for length, shift in ((2, 2), (3, 0))
                    for change_at in range(20, 28)]
    withdraw_during_front_checks(c, 2, withdrawals)
    dropped_refresh(c, rng)
    second_cut(c, rng)
    health_window_edge(c, rng)
    replaced_pick(c)
    return c


# FAILED PLANE AND HEALTH CHANGES (DR-07)

def plane_fail():
    rng = random.Random(19)
    c = Case("plane_fail", 24000)
    c.wait_ready()
    failed = 1
    lost_group = 20
    phases = [c.event() for _ in range(4)]

    def traffic(port, phase, cycles, flow_groups, escape_groups, fate_of=None):
        flows = [(c.flow_label(rng, port), group) for group in flow_groups]
        used = 0
        first = True
        while used < cycles:
            length = rng.randint(2, 16)
            if rng.random() < 0.25:
                vc = 1
                group = rng.choice(escape_groups)
                label = 0xE5C0_0000 + 64 * port + group
            else:
                vc = 0
                label, group = rng.choice(flows)
            fate = fate_of(vc, group) if fate_of else None
            c.pkt(port, vc, length, group, label, user=rng.randrange(4), wait_cycles=length,
                  sync_event=phases[phase] if first else 0, no_plane=fate)
            first = False
            used += 2 * length

    normal_groups = [g for g in range(64) if g != lost_group]
    safe_escape = [g for g in normal_groups if g % 4 != failed]
    for port in range(4):
        traffic(port, 0, 900, rng.sample(normal_groups, 2), normal_groups,
                lambda vc, g: "either" if vc and g % 4 == failed else None)
        traffic(port, 1, 700, rng.sample(normal_groups, 2), safe_escape)
        traffic(port, 2, 300, [lost_group, rng.choice(normal_groups)], normal_groups + [lost_group] * 4,
                lambda vc, g: "drop" if g == lost_group or (vc and g % 4 == failed) else None)
        traffic(port, 3, 600, rng.sample(range(64), 2), list(range(64)),
                lambda vc, g: "either" if vc and g == 6 else None)

    c.signal(phases[0])
    c.wait(400)
    # plane 1 fails: no more credits, then marked down for every group
    c.plane_cfg(failed, "withhold", 1)
    c.wait(20)
    c.axi_wr(health_addr(failed, 0), 0)
    c.axi_wr(health_addr(failed, 1), 0)
    for plane in (0, 2, 3):
        c.health(plane, lost_group, False)
    c.wait(600)
    c.signal(phases[1])
    c.wait(200)
    c.measure_start()
    c.wait(400)
    c.measure_stop(min_gbps=LINE_RATE_GBPS / 2 * 0.87)
    c.wait(200)
    c.signal(phases[2])
    c.wait(500)
    c.drain()
    # plane 1 comes back
    c.plane_cfg(failed, "withhold", 0)
    c.axi_wr(health_addr(failed, 0), 0xFFFF_FFFF)
    c.axi_wr(health_addr(failed, 1), 0xFFFF_FFFF)
    for plane in (0, 2, 3):
        c.health(plane, lost_group, True)
    c.wait(20)
    c.signal(phases[3])
    c.wait(100)
    c.health(2, 6, False)
    c.wait(200)
    c.health(2, 6, True)
    c.drain()
    c.check_counters()
    c.check_credits()

    def fresh(port, group, wait=20, **kw):
        e = c.event()
        p = c.pkt(port, 0, 2, group, c.flow_label(rng, port), sync_event=e, **kw)
        c.signal(e)
        c.wait(wait)
        return p

    def depths(low, second):
        d = [40] * 4
        d[low] = 0
        d[second] = 10
        c.qdepth(d)
        c.wait(10)

    # HEALTH IN THE LOAD PICK
    # Every port picks the least loaded plane when it is up for the group and the second least
    # loaded when not, for each ordered pair of planes.
    for plane in range(4):
        down_group = 48 + plane
        c.health(plane, down_group, False)
        c.wait(10)
        for second in range(4):
            if second == plane:
                continue
            depths(plane, second)
            for port in range(4):
                fresh(port, 44, exp_plane=plane)
                fresh(port, down_group, exp_plane=second)
        c.health(plane, down_group, True)
    c.qdepth([None] * 4)
    c.drain()

    # READ PATHS IN THE LOAD
    # A port streaming escape packets to the plane of lowest depth holds it, so another port's
    # fresh head takes the next plane.
    for plane in range(4):
        depths(plane, (plane + 1) % 4)
        for holder in range(4):
            e = c.event()
            for i in range(2):
                c.pkt(holder, 1, 16, 4 * (i + 1) + plane, label64(rng), sync_event=e if i == 0 else 0)
            c.signal(e)
            c.wait(8)
            fresh((holder + 1) % 4, 44, wait=60, exp_plane=(plane + 1) % 4)
    c.qdepth([None] * 4)
    c.drain()

    # DETOUR ORDER
    # A flow whose plane goes down for its group moves to the next plane up in the order 0, 1, 2, 3, 0.
    # The plane before the stored one is the second least loaded, so a load pick would differ.
    for port in range(4):
        for plane in range(4):
            depths(plane, (plane + 3) % 4)
            label = c.flow_label(rng, port)
            group = 52 + plane
            for step in range(3):
                e = c.event()
                c.pkt(port, 0, 2, group, label, sync_event=e, exp_plane=(plane + step) % 4)
                c.signal(e)
                c.wait(20)
                if step < 2:
                    c.health((plane + step) % 4, group, False)
                    c.wait(10)
            c.health(plane, group, True)
            c.health((plane + 1) % 4, group, True)
            c.wait(10)
    c.qdepth([None] * 4)
    c.drain()

    # TIES
    # With every plane equally loaded the tie order rotates, so each port reaches every plane. The
    # spacing of 37 cycles walks through every phase of a rotation that steps each cycle.
    c.qdepth([20] * 4)
    c.wait(10)
    for port in range(4):
        c.planes_mark()
        for _ in range(16):
            fresh(port, 44, wait=37)
        c.drain(quiet=20)
        c.planes_check()
    c.qdepth([None] * 4)
    c.drain()
    c.check_counters()
    c.check_credits()

    # WAITING REQUEST ON A PLANE THAT FAILS
    # Port 1 spends the 64 adaptive credits of plane 2, which returns none. Packet A of port 0 then
    # passes its front check for plane 2 and its request waits. When the health source marks plane 2
    # down for A's group, A is withdrawn and moves to plane 3 with the rest of its flow, and the
    # packets of other flows queued behind it leave on their own planes.
    group_a, group_drain = 45, 46
    c.plane_cfg(2, "withhold", 1)
    for plane in (0, 1, 3):
        c.health(plane, group_drain, False)
    for plane in (0, 1):
        c.health(plane, group_a, False)
    c.wait(20)
    e = c.event()
    done = c.event()
    label = c.flow_label(rng, 1)
    for i in range(4):
        c.pkt(1, 0, 16, group_drain, label, exp_plane=2, sync_event=e if i == 0 else 0,
              post_event=done if i == 3 else 0)
    c.signal(e)
    c.wait_event(done, 2000)
    c.wait(60)

    depths(2, 3)
    first = len(c.packets)
    label_a = c.flow_label(rng, 0)
    e = c.event()
    c.pkt(0, 0, 8, group_a, label_a, exp_plane=3, sync_event=e)
    c.pkt(0, 0, 8, group_a, label_a, exp_plane=3)
    c.signal(e)
    c.wait(40)
    for plane in (0, 1):
        depths(plane, 3)
        e = c.event()
        c.pkt(0, 0, 4, 44, c.flow_label(rng, 0), exp_plane=plane, sync_event=e)
        c.signal(e)
        c.wait(30)
    c.wait(100)
    c.health(2, group_a, False)
    c.wait(20)
    e = c.event()
    c.pkt(0, 0, 4, group_a, label_a, exp_plane=3, sync_event=e)
    c.signal(e)
    c.wait(150)
    c.check_delivered(first, len(c.packets) - 1)

    c.plane_cfg(2, "withhold", 0)
    for plane in range(4):
        c.health(plane, group_a, True)
        c.health(plane, group_drain, True)
    c.qdepth([None] * 4)
    c.drain()

    # WITHDRAWALS ON PORTS 1 TO 3
    # Port n spends the 64 adaptive credits of the failed plane itself, so its packet A waits with
    # packets of its own flow, of flows held to other planes and of a group that has no other plane
    # queued behind it, in the order of the round. A's group is up on the failed plane alone when its
    # flow is decided and on the detour plane too by the time the failed plane goes down for it. A
    # then moves to the detour plane with the rest of its flow, the other flows keep their planes and
    # the lone group's packet is dropped at its front check. A 2-flit A lets the packet behind it
    # queue a request as well. Short escape packets arrive from 12 cycles before the health update
    # on, so that the reject meets front checks of both VCs at a phase that shifts by round.
    group_lone = 47
    rounds = [
        (8, ("other", "flow", "other", "flow", "lone", "other", "flow")),
        (2, ("other", "flow", "lone", "other", "flow", "other", "flow")),
        (5, ("lone", "flow", "other", "flow", "other", "other", "flow")),
        (2, ("flow", "other", "lone", "flow", "other", "flow", "other")),
        (3, ("other", "other", "lone", "flow", "flow", "other")),
    ]
    for plane in range(4):
        for held in range(4):
            c.health(plane, 32 + held, plane == held)
    for port, chosen in ((2, (0, 1, 2)), (1, (3,)), (3, (4,))):
        failed = (port + 2) % 4
        detour = (failed + 2) % 4
        others = [plane for plane in range(4) if plane != failed]
        for plane in range(4):
            c.health(plane, group_drain, plane == failed)
        c.plane_cfg(failed, "withhold", 1)
        for step, index in enumerate(chosen):
            length, order = rounds[index]
            for plane in range(4):
                c.health(plane, group_a, plane == failed)
                c.health(plane, group_lone, plane == failed)
            c.wait(20)
            e = c.event()
            first = len(c.packets)
            if step == 0:
                label = c.flow_label(rng, port)
                for i in range(4):
                    c.pkt(port, 0, 16, group_drain, label, exp_plane=failed, sync_event=e if i == 0 else 0)
            label_a = c.flow_label(rng, port)
            c.pkt(port, 0, length, group_a, label_a, exp_plane=detour, sync_event=0 if step == 0 else e)
            for k, kind in enumerate(order):
                if kind == "flow":
                    c.pkt(port, 0, rng.randint(2, 4), group_a, label_a, exp_plane=detour)
                elif kind == "lone":
                    c.pkt(port, 0, 2, group_lone, c.flow_label(rng, port), no_plane="drop")
                else:
                    plane = others[k % 3]
                    c.pkt(port, 0, rng.randint(2, 6), 32 + plane, c.flow_label(rng, port), exp_plane=plane)

            # escape packets around the withdrawal, then one more head of A's flow
            update_at = 190 if step == 0 else 100
            emitted = sum(p.nflits for p in c.packets[first:])
            for i in range(16):
                c.pkt(port, 1, 2, 4 * rng.randrange(8) + others[i % 3], label64(rng),
                      wait_cycles=update_at - emitted - 12 + index if i == 0 else 1)
            c.pkt(port, 0, 4, group_a, label_a, exp_plane=detour, wait_cycles=20)

            c.signal(e)
            c.wait(update_at - 10)
            c.health(detour, group_a, True)
            c.wait(10)
            c.health(failed, group_lone, False)
            c.health(failed, group_a, False)
            c.wait(150)
            c.check_delivered(first, len(c.packets) - 1)
        c.plane_cfg(failed, "withhold", 0)
        c.drain()

    for plane in range(4):
        for group in (group_a, group_drain, group_lone, 32, 33, 34, 35):
            c.health(plane, group, True)
    c.check_counters()
    c.check_credits()
    return c


# WAITING REQUESTS AND LOST PLANES
# Escape packets of groups 9, 12, 17, 27, 31 and 44 have the planes that the health table leaves to
# the adaptive packets of those groups, so each script runs on both VCs.

def set_groups(c, groups):
    """Mark each group up on its listed planes and down on the others."""
    for group, planes in groups.items():
        for plane in range(4):
            c.health(plane, group, plane in planes)


def stall_plane(c, rng, plane, vc, spender, group, label=None):
    """Spend the 64 credits of one VC of a plane that returns none from then on."""
    c.plane_cfg(plane, "withhold", 1)
    c.wait(20)
    start = c.event()
    sent = c.event()
    if label is None:
        label = c.flow_label(rng, spender) if vc == 0 else label64(rng)
    for i in range(4):
        c.pkt(spender, vc, 16, group, label, exp_plane=plane, sync_event=start if i == 0 else 0,
              post_event=sent if i == 3 else 0)
    c.signal(start)
    c.wait_event(sent, 2000)
    c.wait(60)


PAIRS = ((0, 2), (1, 3), (0, 1), (1, 2), (2, 3), (3, 0))


def diagonal_traffic(c, rng, ports, plane, count, start):
    """Short packets of other ports to the other planes, whose grants move the priority at irregular cycles."""
    planes = [other for other in range(4) if other != plane]
    for port in ports:
        labels = [c.flow_label(rng, port) for _ in planes]
        for i in range(count):
            k = rng.randrange(3)
            c.pkt(port, 0, rng.randint(2, 8), 42 + k, labels[k], exp_plane=planes[k],
                  wait_cycles=rng.choice((0, 0, 0, 1, 3)), sync_event=start if i == 0 else 0)


def streams(c, rng, ports, plane, count, start, shortest=2):
    """Back-to-back packets of random length from each port to one plane."""
    for port in ports:
        label = c.flow_label(rng, port)
        for i in range(count):
            c.pkt(port, 0, rng.randint(shortest, 16), 52 + port, label, exp_plane=plane,
                  sync_event=start if i == 0 else 0)


def hold_to_plane(c, ports, plane):
    """Groups 52 + port up on the plane alone, and groups 42 to 44 up on the other planes, one each."""
    groups = {52 + port: [plane] for port in ports}
    for k, other in enumerate(q for q in range(4) if q != plane):
        groups[42 + k] = [other]
    set_groups(c, groups)
    c.wait(60)


def turns_of_pairs(c):
    # TWO PORTS TAKE TURNS ON EVERY PLANE
    # Each pair streams to one plane while the other two ports keep the other planes granting. A port
    # whose packet waited queues its next request some cycles after the grant, so the pair's packets
    # are at least 8 flits long to keep both ports contending at every boundary. The grants must then
    # alternate exactly.
    rng = random.Random(41)
    for plane in range(4):
        for pair in PAIRS:
            others = [port for port in range(4) if port not in pair]
            hold_to_plane(c, pair, plane)
            start = c.event()
            diagonal_traffic(c, rng, others, plane, 40, start)
            streams(c, rng, pair, plane, 16, start, shortest=8)
            c.signal(start)
            c.wait(40)
            c.turns_start(plane, 1 << pair[0] | 1 << pair[1])
            c.wait(200)
            c.turns_stop(1, 45, 1, strict=True)
            c.drain()
    set_groups(c, {group: range(4) for group in (42, 43, 44, 52, 53, 54, 55)})
    c.check_counters()
    c.check_credits()


def ties_after_long_packet(c):
    # EQUAL AGES ON EVERY PLANE
    # Two ports send a 4-flit packet each while a third port holds the plane with a 16-flit packet.
    # Neither request can lose while the plane is busy, so both are fresh when it frees and the
    # rotating priority alone must pick exactly one of them. Grants of the fourth port on other
    # planes move the priority between repeats.
    rng = random.Random(42)
    period = 40
    for plane in range(4):
        for pair in PAIRS:
            holder, mover = [port for port in range(4) if port not in pair]
            hold_to_plane(c, (holder,) + pair, plane)
            holder_start = c.event()
            pair_start = c.event()
            diagonal_traffic(c, rng, [mover], plane, 20, holder_start)
            label = c.flow_label(rng, holder)
            for i in range(3):
                c.pkt(holder, 0, 16, 52 + holder, label, exp_plane=plane, wait_cycles=0 if i == 0 else period - 16,
                      sync_event=holder_start if i == 0 else 0)
            for port in pair:
                label = c.flow_label(rng, port)
                for i in range(3):
                    c.pkt(port, 0, 4, 52 + port, label, exp_plane=plane, wait_cycles=0 if i == 0 else period - 4,
                          sync_event=pair_start if i == 0 else 0)
            c.signal(holder_start)
            c.wait(6)
            c.signal(pair_start)
            c.drain()
    set_groups(c, {group: range(4) for group in (42, 43, 44, 52, 53, 54, 55)})
    c.check_counters()
    c.check_credits()


def turns_of_many(c):
    # THREE AND FOUR PORTS ON ONE PLANE
    # A waiting request must be granted before three more grants go to the others. With three ports,
    # the fourth keeps the other planes granting.
    rng = random.Random(43)
    for plane in range(4):
        for left_out in (None, plane, (plane + 2) % 4):
            ports = [port for port in range(4) if port != left_out]
            hold_to_plane(c, ports, plane)
            start = c.event()
            if left_out is not None:
                diagonal_traffic(c, rng, [left_out], plane, 80, start)
            streams(c, rng, ports, plane, 12, start, shortest=4)
            c.signal(start)
            c.wait(40)
            c.turns_start(plane, sum(1 << port for port in ports))
            c.wait(300)
            c.turns_stop(3, 100 // len(ports) - 10, 3)
            c.drain()
    set_groups(c, {group: range(4) for group in (42, 43, 44, 52, 53, 54, 55)})
    c.check_counters()
    c.check_credits()


def stop_busy(c, ports, max_idle):
    """End the measurement, allowing the ports max_idle cycles in which none of them had a flit out."""
    c.cmd(0x10, ports | 1 << 10, max_idle << 16)


def send(c, label, port, plane, lengths, start):
    """Back-to-back packets of the given lengths from one port to one plane."""
    for i, length in enumerate(lengths):
        c.pkt(port, 0, length, 52 + port, label, exp_plane=plane, sync_event=start if i == 0 else 0)


def watch_plane(c, plane, ports, window, strict):
    """Order of grants on the plane and cycles without a flit of the ports over one window."""
    c.turns_start(plane, ports)
    c.measure_start()
    c.wait(window)
    if strict:
        c.turns_stop(1, 45, 1, strict=True)
    else:
        c.turns_stop(3, 15, 3)
    # One cycle is allowed for the edges of the window.
    stop_busy(c, ports, 1)


def turns_of_short_packets(c):
    # SHORT PACKETS TAKE TURNS
    # Two ports send back-to-back packets of fixed lengths from 2 flits up to one plane, so both wait
    # at every boundary. They must take turns exactly, and an output freed by a tail must be granted
    # again in the same cycle, so the plane carries one of their flits in every cycle of the window.
    # The planes return each credit in the cycle after its flit.
    rng = random.Random(44)
    hold_to_plane(c, range(4), 0)
    for plane in (0, 2):
        c.plane_cfg(plane, "delay", 1)
    warmup, window = 400, 1200

    # 2 and 3, 3 and 3, 3 and 6 flits
    # Each port has packets for half again its turns up to the end of the window, so a port that
    # takes more than its turns still has one waiting there.
    for lengths in ((2, 3), (3, 3), (3, 6)):
        count = 2400 // sum(lengths) + 4
        start = c.event()
        for port, length in enumerate(lengths):
            send(c, c.flow_label(rng, port), port, 0, [length] * count, start)
        c.signal(start)
        c.wait(warmup)
        watch_plane(c, 0, 0b0011, window, strict=True)
        c.drain()

    # four ports, long and short packets
    # A round of four grants averages 22 cycles, and each port has packets for half again as many
    # rounds as the plane takes before the window ends.
    start = c.event()
    for port in range(4):
        lengths = [rng.randint(2, 16) if port % 2 == 0 else 2 for _ in range(114)]
        send(c, c.flow_label(rng, port), port, 0, lengths, start)
    c.signal(start)
    c.wait(warmup)
    watch_plane(c, 0, 0b1111, window, strict=False)
    c.drain()

    # the other pairs of lengths
    # Ports 0 and 1 send one pair to plane 0 while ports 2 and 3 send another to plane 2, and the two
    # are watched one after the other. Plane 2 takes the pair with the longer packets, which has to
    # last through both windows. The longer packets go to the even port when the sum is odd. Each
    # flow is kept for 20 rounds, below the 1,024 packets that its sequence numbers count.
    set_groups(c, {54: [2], 55: [2]})
    c.wait(60)
    pairs = [(a, b) for a in range(2, 17) for b in range(a, 17) if (a, b) not in ((2, 3), (3, 3), (3, 6))]
    pairs = [(b, a) if (a + b) % 2 else (a, b) for a, b in sorted(pairs, key=sum)]
    half = (len(pairs) + 1) // 2
    for k, (first, second) in enumerate(zip(pairs[:half], pairs[half:] + [None])):
        if k % 20 == 0:
            labels = [c.flow_label(rng, port) for port in range(4)]
        start = c.event()
        until = 40
        watched = []
        for pair, plane in ((first, 0), (second, 2)):
            if pair is None:
                continue
            window = max(120, 8 * sum(pair))
            until += window
            count = until // sum(pair) + 3
            ports = (plane, plane + 1)
            for port, length in zip(ports, pair):
                send(c, labels[port], port, plane, [length] * count, start)
            watched.append((plane, 3 << plane, window))
        c.signal(start)
        c.wait(40)
        for plane, ports, window in watched:
            watch_plane(c, plane, ports, window, strict=True)
        c.drain()

    for plane in (0, 2):
        c.plane_cfg(plane, "delay", 4)
    set_groups(c, {group: range(4) for group in (42, 43, 44, 52, 53, 54, 55)})
    c.check_counters()
    c.check_credits()


def runs_of_lengths(rng, lengths, count):
    """Packet lengths that stay the same for 5 to 30 packets at a time and then change."""
    result = []
    while len(result) < count:
        length = rng.choice([other for other in lengths if not result or other != result[-1]])
        result += [length] * rng.randint(5, 30)
    return result[:count]


def turns_of_changing_lengths(c):
    # CHANGING LENGTHS TAKE TURNS
    # Ports 0 and 1 send back-to-back packets to plane 0 alone, port 0 of 2 to 4 flits and port 1 of
    # 2 to 16. Each port keeps a length for 5 to 30 packets and then changes it, so the pair of
    # lengths that meets at a boundary keeps changing. The ports must take turns exactly with the
    # plane busy in every cycle of the window.
    rng = random.Random(48)
    warmup, window = 200, 4000
    set_groups(c, {52: [0], 53: [0]})
    c.wait(60)
    for _ in range(6):
        # Each port has packets for a quarter again its turns up to the end of the window.
        lengths = (runs_of_lengths(rng, range(2, 5), 1000), runs_of_lengths(rng, range(2, 17), 1000))
        turns, cycles = 0, 0
        while cycles < warmup + window:
            cycles += lengths[0][turns] + lengths[1][turns]
            turns += 1
        count = turns + turns // 4
        start = c.event()
        for port in (0, 1):
            label, = unused_labels(c, rng, port, 1)
            send(c, label, port, 0, lengths[port][:count], start)
        c.signal(start)
        c.wait(warmup)
        c.turns_start(0, 0b0011)
        c.measure_start()
        c.wait(window)
        c.turns_stop(1, 45, 1, strict=True)
        stop_busy(c, 0b0011, 0)
        c.drain()
    set_groups(c, {52: range(4), 53: range(4)})
    c.check_counters()
    c.check_credits()


def escape_past_two_waits(c):
    rng = random.Random(31)
    port, spender, stalled, group = 1, 2, 0, 20
    set_groups(c, {group: [stalled]})
    stall_plane(c, rng, stalled, 0, spender, group)

    # The two 2-flit packets fill both entries of the port's request queue while they wait, and the
    # escape packets behind them must still leave at the zero-load latency.
    first = len(c.packets)
    start = c.event()
    label = c.flow_label(rng, port)
    c.pkt(port, 0, 2, group, label, exp_plane=stalled, sync_event=start)
    c.pkt(port, 0, 2, group, label, exp_plane=stalled)
    for wait, length in ((30, 2), (20, 9), (30, 16)):
        c.pkt(port, 1, length, 2, label64(rng), wait_cycles=wait, max_wait=9)
    c.signal(start)
    c.wait(200)
    c.check_delivered(first + 2, len(c.packets) - 1)

    c.plane_cfg(stalled, "withhold", 0)
    c.drain()
    set_groups(c, {group: range(4)})
    c.check_counters()
    c.check_credits()


def escape_at_grant(c, offsets):
    rng = random.Random(34)
    port, spender, stalled, second = 0, 1, 2, 3
    group_wait, group_next = 36, 37
    set_groups(c, {group_wait: [stalled], group_next: [second]})
    stall_plane(c, rng, stalled, 0, spender, group_wait)

    # The stalled plane is left 2 credits short of a grant, so that each window of 2 returns below
    # grants one waiting 2-flit packet and leaves the count where it was.
    c.plane_cfg(stalled, "withhold", 0)
    c.wait(14)
    c.plane_cfg(stalled, "withhold", 1)
    c.wait(20)

    # W waits for the stalled plane with N queued behind it, and the escape packet's request
    # reaches the queue at a cycle that steps across W's grant. It must go ahead of N, and N must
    # stay queued and leave once on its own plane.
    label_wait = c.flow_label(rng, port)
    label_next = c.flow_label(rng, port)
    first = len(c.packets)
    for step, wait in enumerate(offsets):
        start = c.event()
        c.pkt(port, 0, 2, group_wait, label_wait, exp_plane=stalled, sync_event=start)
        c.pkt(port, 0, 3 + step % 2, group_next, label_next, exp_plane=second)
        escape_plane = (1, 0, second)[step % 3]
        c.pkt(port, 1, 2, 4 * rng.randrange(8) + escape_plane, label64(rng), wait_cycles=wait - step % 2)
        c.signal(start)
        c.wait(40)
        c.plane_cfg(stalled, "withhold", 0)
        c.wait(2)
        c.plane_cfg(stalled, "withhold", 1)
        c.wait(40)
        c.check_delivered(len(c.packets) - 3, len(c.packets) - 1)
    c.check_delivered(first, len(c.packets) - 1)

    c.plane_cfg(stalled, "withhold", 0)
    c.drain()
    set_groups(c, {group_wait: range(4), group_next: range(4)})
    c.check_counters()
    c.check_credits()


def front_check_after_drop(c):
    rng = random.Random(32)
    port, spender = 2, 3
    c.qdepth([0, 40, 40, 40])

    # A waits for plane 1, B is dropped at its head, C loses plane 0 behind A
    for vc in (0, 1):
        set_groups(c, {9: [1], 12: []})
        stall_plane(c, rng, 1, vc, spender, 9)
        first = len(c.packets)
        start = c.event()
        labels = [c.flow_label(rng, port) if vc == 0 else label64(rng) for _ in range(3)]
        c.pkt(port, vc, 8, 9, labels[0], exp_plane=1, sync_event=start)
        c.pkt(port, vc, 5, 12, labels[1], no_plane="drop")
        if vc == 0:
            c.pkt(port, vc, 6, 22, labels[2], exp_plane=3)
        else:
            c.pkt(port, vc, 6, 14, labels[2], no_plane="drop")
        c.signal(start)
        c.wait(121)
        if vc == 0:
            for plane in range(3):
                c.health(plane, 22, False)
        else:
            c.health(2, 14, False)
        c.wait(213)
        c.plane_cfg(1, "withhold", 0)
        c.wait(100)
        c.check_delivered(first, len(c.packets) - 1)
        c.drain()
        set_groups(c, {9: range(4), 12: range(4), 14: range(4), 22: range(4)})

    # short A on plane 2 and no B, C at cycle 12
    for length in (2, 3, 4):
        set_groups(c, {9: [2]})
        stall_plane(c, rng, 2, 0, spender, 9)
        first = len(c.packets)
        start = c.event()
        c.pkt(port, 0, length, 9, c.flow_label(rng, port), exp_plane=2, sync_event=start)
        c.pkt(port, 0, 6, 22, c.flow_label(rng, port), exp_plane=1, wait_cycles=12 - length)
        c.signal(start)
        c.wait(60)
        c.health(0, 22, False)
        c.wait(50)
        c.plane_cfg(2, "withhold", 0)
        c.wait(100)
        c.check_delivered(first, len(c.packets) - 1)
        c.drain()
        set_groups(c, {9: range(4), 22: range(4)})
    c.qdepth([None] * 4)
    c.check_counters()
    c.check_credits()


def last_plane_lost_while_waiting(c):
    rng = random.Random(33)
    port, spender = 0, 1

    # A waits for plane 1, W loses its only plane behind it, D has none from the start
    for vc in (0, 1):
        set_groups(c, {17: [1], 27: [3], 44: []})
        stall_plane(c, rng, 1, vc, spender, 17)
        first = len(c.packets)
        start = c.event()
        labels = [c.flow_label(rng, port) if vc == 0 else label64(rng) for _ in range(3)]
        c.pkt(port, vc, 4, 17, labels[0], exp_plane=1, sync_event=start)
        c.pkt(port, vc, 6, 27, labels[1], no_plane="drop")
        c.pkt(port, vc, 12, 44, labels[2], no_plane="drop")
        c.signal(start)
        c.wait(53)
        for plane in range(4):
            c.health(plane, 27, False)
        c.wait(43)
        c.plane_cfg(1, "withhold", 0)
        c.wait(100)
        c.check_delivered(first, len(c.packets) - 1)
        c.drain()
        set_groups(c, {17: range(4), 27: range(4), 44: range(4)})
    c.check_counters()
    c.check_credits()


def last_plane_lost_behind_two_waits(c):
    rng = random.Random(39)
    port, spender = 0, 1

    # A waits for plane 1 with B behind it, W loses its only plane behind both. The round runs 32
    # times on each VC from an empty buffer, so that its three packets, a number that shares no
    # factor with 32, take every slot of a ring of up to 32 packets.
    for vc in (0, 1):
        for _ in range(32):
            set_groups(c, {17: [1], 27: [3], 31: [3]})
            stall_plane(c, rng, 1, vc, spender, 17)
            first = len(c.packets)
            start = c.event()
            if vc == 0:
                labels = [c.flow_label(rng, port) for _ in range(3)]
            else:
                # One escape label for A and B makes the bench check that B leaves after A.
                shared = label64(rng)
                labels = [shared, shared, label64(rng)]
            c.pkt(port, vc, 4, 17, labels[0], exp_plane=1, sync_event=start)
            c.pkt(port, vc, 4, 31, labels[1], exp_plane=3)
            c.pkt(port, vc, 6, 27, labels[2], no_plane="drop")
            c.signal(start)
            c.wait(50)
            for plane in range(4):
                c.health(plane, 27, False)
            c.wait(40)
            c.plane_cfg(1, "withhold", 0)
            c.wait(100)
            c.check_delivered(first, len(c.packets) - 1)
            c.drain()
            set_groups(c, {17: range(4), 27: range(4), 31: range(4)})
        c.check_counters()
        c.check_credits()


def adaptive_labels(c, rng, port, count):
    """Labels of flow-table indices that no adaptive packet of the port has used."""
    used = {flow_hash(p.label, c.seed)[0] for p in c.packets if p.port == port and p.vc == 0}
    labels = []
    for _ in range(count):
        labels.append(label_with_new_index(c.seed, used, label64(rng)))
        used.add(flow_hash(labels[-1], c.seed)[0])
    return labels


def stall_one_short(c, rng, plane, vc, spender, group):
    """Leave one VC of a plane with 15 credits, one short of a grant, and returning none."""
    label = adaptive_labels(c, rng, spender, 1)[0] if vc == 0 else label64(rng)
    stall_plane(c, rng, plane, vc, spender, group, label)
    c.plane_cfg(plane, "withhold", 0)
    c.wait(15)
    c.plane_cfg(plane, "withhold", 1)
    c.wait(20)


def return_credits(c, plane, count):
    """One credit a cycle for count cycles, enough for one waiting packet of that length."""
    c.plane_cfg(plane, "withhold", 0)
    c.wait(count)
    c.plane_cfg(plane, "withhold", 1)


def round_labels(c, rng, port, vc, count):
    if vc == 0:
        return adaptive_labels(c, rng, port, count)
    return [label64(rng) for _ in range(count)]


def followers_lose_last_plane(c):
    rng = random.Random(61)
    port, spender, stalled = 0, 1, 1
    period, down_at, release_at = 260, 33, 83

    # A waits for plane 1, and B and C wait behind it for plane 3, the only plane of their group,
    # which goes down for the group 33 cycles after A's head. B and C must be dropped and A must
    # leave. Plane 1 is kept one credit short, and each round returns as many credits as A has
    # flits. The rounds of a VC are timed from one event, since a case has 255, and the group is up
    # again at the next A's head. Three packets a round, a number that shares no factor with 32,
    # take every slot of a ring of up to 32 packets in 32 rounds.
    set_groups(c, {17: [stalled], 27: [3]})
    for vc in (0, 1):
        stall_one_short(c, rng, stalled, vc, spender, 17)
        first = len(c.packets)
        start = c.event()
        label_a, *labels = round_labels(c, rng, port, vc, 65)
        for k in range(32):
            c.pkt(port, vc, 8, 17, label_a, exp_plane=stalled, sync_event=start if k == 0 else 0,
                  wait_cycles=period - 25 if k else 0)
            c.pkt(port, vc, 8, 27, labels[2 * k], no_plane="drop")
            c.pkt(port, vc, 9, 27, labels[2 * k + 1], no_plane="drop")
        c.signal(start)
        for k in range(32):
            c.health(3, 27, True)
            c.wait(down_at)
            c.health(3, 27, False)
            c.wait(release_at - down_at)
            return_credits(c, stalled, 8)
            c.wait(period - release_at - 8)
        c.check_delivered(first, len(c.packets) - 1)
        c.plane_cfg(stalled, "withhold", 0)
        c.drain()
        c.check_counters()
        c.clear_counters()
        c.check_credits()
    set_groups(c, {17: range(4), 27: range(4)})


def two_drops_together(c):
    rng = random.Random(62)
    port, spender, stalled = 0, 1, 1
    period, x_at, release_at = 280, 52, 137

    # A waits for plane 1 with Y behind it, checked for plane 3, the only plane of its group. X of
    # that group arrives at cycle 52, and plane 3 goes down for the group in a cycle that steps
    # from 3 cycles before X's head to 8 after it, so that X's first check and Y's refresh can find
    # no plane in one cycle. Both must be dropped and counted. Two packets wait in place of Y in the
    # second sweep of each VC.
    set_groups(c, {17: [stalled], 27: [3]})
    c.check_counters()
    offsets = range(-3, 9)
    for vc in (0, 1):
        stall_one_short(c, rng, stalled, vc, spender, 17)
        for waiting in ((15,), (8, 7)):
            first = len(c.packets)
            start = c.event()
            label_a, *labels = round_labels(c, rng, port, vc, 1 + len(offsets) * (len(waiting) + 1))
            labels = iter(labels)
            for k in range(len(offsets)):
                c.pkt(port, vc, 7, 17, label_a, exp_plane=stalled, sync_event=start if k == 0 else 0,
                      wait_cycles=period - x_at - 8 if k else 0)
                for length in waiting:
                    c.pkt(port, vc, length, 27, next(labels), no_plane="drop")
                c.pkt(port, vc, 8, 27, next(labels), no_plane="drop", wait_cycles=x_at - 7 - sum(waiting))
            c.signal(start)
            for offset in offsets:
                c.health(3, 27, True)
                c.wait(x_at + offset)
                c.health(3, 27, False)
                c.wait(release_at - x_at - offset)
                return_credits(c, stalled, 7)
                c.wait(period - release_at - 7)
            c.drain()
            c.check_delivered(first, len(c.packets) - 1)
            c.check_counters()
            c.clear_counters()
        c.plane_cfg(stalled, "withhold", 0)
        c.drain()
        c.check_credits()
    set_groups(c, {17: range(4), 27: range(4)})


def reject_during_front_checks(c, port, rounds):
    rng = random.Random(35 + port)
    spender, stalled = (port + 1) % 4, (port + 2) % 4
    detour = (stalled + 1) % 4
    others = [plane for plane in range(4) if plane != stalled]
    group_a = 50
    set_groups(c, {group_a: [stalled]})
    set_groups(c, {52 + plane: [plane] for plane in others})
    stall_plane(c, rng, stalled, 0, spender, group_a)

    # A is longer than two flits and waits for the stalled plane, with later packets of its own
    # flow and of flows held to single planes behind it, so the front check of the next packet
    # repeats while A is open. The stalled plane then goes down for A's group at a cycle that steps
    # by one, and the crossbar rejects A. Every packet must leave once, in flow order, with A's flow
    # on the detour plane.
    label_a, *held = unused_labels(c, rng, port, 4)
    labels = dict(zip(others, held))
    for length, order, offset in rounds:
        first = len(c.packets)
        start = c.event()
        c.pkt(port, 0, length, group_a, label_a, exp_plane=detour, sync_event=start)
        for k, kind in enumerate(order):
            if kind == "flow":
                c.pkt(port, 0, rng.randint(2, 4), group_a, label_a, exp_plane=detour)
            else:
                plane = others[(k + offset) % 3]
                c.pkt(port, 0, rng.randint(2, 5), 52 + plane, labels[plane], exp_plane=plane)
        c.signal(start)
        c.wait(40)
        c.health(detour, group_a, True)
        c.wait(10 + offset)
        c.health(stalled, group_a, False)
        c.wait(120 - offset)
        c.check_delivered(first, len(c.packets) - 1)
        set_groups(c, {group_a: [stalled]})
        c.wait(10)

    c.plane_cfg(stalled, "withhold", 0)
    c.drain()
    set_groups(c, {group: range(4) for group in [group_a] + [52 + plane for plane in others]})
    c.check_counters()
    c.check_credits()


def withdraw_during_front_checks(c, port, rounds):
    rng = random.Random(45 + port)
    spender, stalled = (port + 1) % 4, (port + 2) % 4
    detour = (stalled + 1) % 4
    others = [plane for plane in range(4) if plane != stalled]
    group_a, group_moved = 50, 51
    set_groups(c, {group_a: [stalled]})
    set_groups(c, {52 + plane: [plane] for plane in others})
    stall_plane(c, rng, stalled, 0, spender, group_a)
    label_a, label_moved, *held = unused_labels(c, rng, port, 5)
    labels = dict(zip(others, held))
    escape_labels = [label64(rng) for _ in others]

    # A is two flits long and waits for the stalled plane, so the request of B is queued behind it
    # and the front checks of C and D repeat. One flow moves from its plane to another while it
    # waits. When C's flow moves, an escape packet withdraws B at a cycle that steps by two. When B's
    # flow moves, the crossbar rejects B as the queued successor at a cycle that steps by one. A is
    # rejected last, and every packet must leave once, in flow order, on its flow's plane.
    for length_b, escapes, shift, change_at, second_moves in rounds:
        kept, moved_from, moved_to = [others[(k + shift) % 3] for k in range(3)]
        set_groups(c, {group_moved: [moved_from]})
        c.wait(10)
        flows = [(52 + kept, labels[kept], kept), (group_moved, label_moved, moved_to)]
        if second_moves:
            flows.reverse()
        first = len(c.packets)
        start = c.event()
        c.pkt(port, 0, 2, group_a, label_a, exp_plane=detour, sync_event=start)
        for length in (length_b, 3, 2, 3):
            group, label, plane = flows[0]
            c.pkt(port, 0, length, group, label, exp_plane=plane)
            flows.reverse()
        for i, wait in enumerate(escapes):
            c.pkt(port, 1, 2, 4 * rng.randrange(8) + others[i % 3], escape_labels[i % 3], wait_cycles=wait)
        c.signal(start)
        c.wait(change_at)
        c.health(moved_to, group_moved, True)
        c.wait(5)
        c.health(moved_from, group_moved, False)
        c.wait(100 - change_at)
        c.health(detour, group_a, True)
        c.wait(10)
        c.health(stalled, group_a, False)
        c.wait(100)
        c.check_delivered(first, len(c.packets) - 1)
        set_groups(c, {group_a: [stalled]})
        c.wait(10)

    c.plane_cfg(stalled, "withhold", 0)
    c.drain()
    set_groups(c, {group: range(4) for group in [group_a, group_moved] + [52 + plane for plane in others]})
    c.check_counters()
    c.check_credits()


# REQUEST QUEUED BEHIND A WAITING HEAD (DR-15)

def queued_fail():
    rng = random.Random(22)
    c = Case("queued_fail", 80000)
    c.wait_ready()
    c.wait(100)
    group_drain, group_a = 40, 41

    def only_on(group, plane):
        for other in range(4):
            c.health(other, group, other == plane)

    # Port n's 2-flit packet A waits for plane Q, whose credits another port has spent, and the
    # request of packet B queues behind it for plane P. P then goes down for B's group while the
    # group that differs in bit 0 stays up. Once Q returns credits, B must be withdrawn and take the
    # next healthy plane after P, which a load pick would not choose, or be dropped when P was its
    # only plane. The time B leaves is not fixed, so it is only held to the 150 cycles of plane_fail.
    # Each round runs twice with the release one cycle apart, so that B has waited both an even
    # and an odd number of cycles when A is granted.
    rounds = []
    for port, outcome in ((0, "detour"), (0, "drop"), (1, "detour"), (2, "detour"), (3, "detour")):
        for delay in (20, 21):
            rounds.append((port, outcome, delay))
    for step, (port, outcome, delay) in enumerate(rounds):
        stalled = (port + 2) % 4
        spender = (port + 1) % 4
        plane = (stalled + 1) % 4
        detour = (stalled + 2) % 4
        second = (stalled + 3) % 4
        group = 42 + 2 * step
        only_on(group_drain, stalled)
        only_on(group_a, stalled)
        if outcome == "drop":
            only_on(group, plane)
        c.plane_cfg(stalled, "withhold", 1)
        c.wait(20)

        # spend the stalled plane's adaptive credits
        start = c.event()
        sent = c.event()
        label = c.flow_label(rng, spender)
        for i in range(4):
            c.pkt(spender, 0, 16, group_drain, label, exp_plane=stalled, sync_event=start if i == 0 else 0,
                  post_event=sent if i == 3 else 0)
        c.signal(start)
        c.wait_event(sent, 2000)
        c.wait(60)

        # A waits with B queued behind it
        d = [40] * 4
        d[plane] = 0
        d[second] = 10
        c.qdepth(d)
        c.wait(10)
        first = len(c.packets)
        start = c.event()
        c.pkt(port, 0, 2, group_a, c.flow_label(rng, port), exp_plane=stalled, sync_event=start)
        if outcome == "drop":
            c.pkt(port, 0, 2 + step % 3, group, c.flow_label(rng, port), no_plane="drop")
        else:
            c.pkt(port, 0, 2 + step % 3, group, c.flow_label(rng, port), exp_plane=detour)
        c.signal(start)
        c.wait(40)
        c.health(plane, group, False)
        c.wait(delay)
        c.plane_cfg(stalled, "withhold", 0)
        c.wait(150)
        c.check_delivered(first, len(c.packets) - 1)

        c.qdepth([None] * 4)
        c.drain()
        for other in range(4):
            for restored in (group_drain, group_a, group):
                c.health(other, restored, True)
        c.wait(20)
    c.check_counters()
    c.check_credits()

    last_plane_lost_behind_two_waits(c)
    followers_lose_last_plane(c)
    two_drops_together(c)
    return c


# FLOW TABLE: COLLISIONS AND IDLE EXPIRY (DR-04, DR-10)

def collisions():
    rng = random.Random(20)
    c = Case("collisions", 90000)
    c.auto_collisions = False
    seed = 0x5EED_1234
    idle_gap = 32
    timer_div = 3
    c.wait_ready()
    c.axi_wr(REG_HASH_SEED, seed)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    c.axi_wr(REG_TIMER_DIV, timer_div)
    c.axi_rd(REG_HASH_SEED, seed)
    c.wait(20)

    health = {}

    def healthy(plane, group):
        return health.get((plane, group), True)

    def set_health(plane, group, up):
        health[(plane, group)] = up
        c.health(plane, group, up)

    now = [0]

    def wait(cycles):
        c.wait(cycles)
        now[0] += cycles

    def steer(plane):
        depths = [40] * 4
        depths[plane] = 0
        c.qdepth(depths)
        wait(10)
        return [plane] + [p for p in range(4) if p != plane]

    for port in range(4):
        table = FlowTable(seed, idle_gap, timer_div)
        lx = label64(rng)
        ly = colliding_label(lx, seed, label64(rng))
        used = {flow_hash(lx, seed)[0]}
        lz = label_with_new_index(seed, used, label64(rng))
        used.add(flow_hash(lz, seed)[0])
        lw = label_with_new_index(seed, used, label64(rng))
        gx, gy, gz = 5, 6, 11

        def send(label, group, length, ranking, leave=12, at=0, **kw):
            plane, collided, _ = table.decide(label, group, now[0] + at, healthy, ranking, leave=leave)
            e = c.event()
            c.pkt(port, 0, length, group, label, sync_event=e, exp_plane=plane, **kw).collision = int(collided)
            c.signal(e)
            return plane

        ranking = steer(0)
        send(lx, gx, 4, ranking)
        wait(30)
        ranking = steer(2)
        send(ly, gy, 4, ranking)                 # collides, follows plane 0
        wait(20)
        set_health(0, gy, False)
        wait(20)
        send(ly, gy, 4, ranking)                 # collides, plane 0 down for its group: plane 1
        wait(20)
        send(lx, gx, 4, ranking)                 # owner keeps plane 0
        wait(20)
        set_health(1, gy, False)
        wait(20)
        send(ly, gy, 4, ranking)                 # collides: plane 2, and refreshes the entry
        wait(500)
        ranking = steer(3)
        send(lx, gx, 4, ranking)                 # expired: plane 3
        wait(20)
        send(ly, gy, 4, ranking)                 # collides: follows plane 3
        wait(30)
        set_health(0, gy, True)
        set_health(1, gy, True)
        wait(30)

        # A queued packet keeps its flow on the stalled plane past the gap. Plane 1 takes the
        # first four packets on its 64 credits and the fifth waits.
        c.plane_cfg(1, "withhold", 1)
        ranking = steer(1)
        e = c.event()
        for i, length in enumerate((16, 16, 16, 16, 8)):
            plane, _, _ = table.decide(lz, gz, now[0] + 16 * i, healthy, ranking, leave=16 * i + 10 if i < 4 else None)
            c.pkt(port, 0, length, gz, lz, sync_event=e if i == 0 else 0, exp_plane=plane)
        stuck = [table.last]
        c.signal(e)
        wait(250)
        ranking = steer(2)
        send(lz, gz, 4, ranking, leave=None)     # not expired: its flow still has a packet in the VC
        stuck.append(table.last)
        wait(20)
        c.plane_cfg(1, "withhold", 0)
        for i, record in enumerate(stuck):
            FlowTable.leave(record, now[0] + 30 + 10 * i)
        wait(60)
        send(lz, gz, 4, ranking)                  # its packets left within the gap: plane 1
        wait(400)

        # Another flow's departures to the stored plane do not hold the entry back.
        ranking = steer(1)
        send(lw, gz, 4, ranking)
        wait(30)
        ranking = steer(2)
        send(lz, gz, 4, ranking)                  # expired although w just left on plane 1
        wait(60)
        ranking = steer(3)
        send(lz, gz, 4, ranking)                  # within the gap: keeps plane 2
        wait(30)
        assert [p.exp_plane for p in c.packets if p.label == lz][-5:] == [1, 1, 1, 2, 2]
        c.qdepth([None] * 4)
        c.drain()

    # ages wrap at 8,192 ticks, so an entry idle just past the wrap looks recent
    port = 1
    timer_div = 0
    idle_gap = 64
    c.axi_wr(REG_TIMER_DIV, timer_div)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    wait(100)
    table = FlowTable(seed, idle_gap, timer_div)
    lv = label_with_new_index(seed, {flow_hash(p.label, seed)[0] for p in c.packets if p.port == port},
                              label64(rng))
    for plane, pause in ((0, 8192 + 12), (2, 400), (3, 30)):
        ranking = steer(plane)
        wanted, collided, _ = table.decide(lv, 9, now[0], healthy, ranking)
        e = c.event()
        c.pkt(port, 0, 4, 9, lv, sync_event=e, exp_plane=wanted).collision = int(collided)
        c.signal(e)
        wait(pause)
    assert [p.exp_plane for p in c.packets[-3:]] == [0, 0, 3]
    c.qdepth([None] * 4)
    c.drain()

    # DETOURS WITH SEED 0 AND A GAP OF 32 CYCLES
    old_seed = seed
    seed = 0
    idle_gap = 32
    c.axi_wr(REG_HASH_SEED, seed)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    wait(100)
    tables = {port: FlowTable(seed, idle_gap, timer_div) for port in range(4)}
    used = {port: {flow_hash(p.label, old_seed)[0] for p in c.packets if p.port == port} for port in range(4)}

    def fresh_label(port):
        label = label_with_new_index(seed, used[port], label64(rng))
        used[port].add(flow_hash(label, seed)[0])
        return label

    def pair():
        lx = fresh_label(0)
        ly = colliding_label(lx, seed, label64(rng))
        used[0].add(flow_hash(ly, seed)[0])
        return lx, ly

    def head(port, label, group, ranking, length=4, at=0, leave=12, **kw):
        plane, collided, detoured = tables[port].decide(label, group, now[0] + at, healthy, ranking, leave=leave)
        p = c.pkt(port, 0, length, group, label, exp_plane=plane, **kw)
        p.collision = int(collided)
        p.directed = True
        return p

    def launch(port, label, group, ranking, leave=12, **kw):
        e = c.event()
        p = head(port, label, group, ranking, sync_event=e, leave=leave, **kw)
        c.signal(e)
        return p

    # Port 2 spends the 64 adaptive credits of plane 1 while plane 1 returns none. The wait lets
    # plane 1 return what it still owes from the last stall, one credit a cycle.
    def stall_plane1(port=2):
        wait(120)
        c.plane_cfg(1, "withhold", 1)
        ranking = steer(1)
        label = fresh_label(port)
        start = c.event()
        sent = c.event()
        for i in range(4):
            head(port, label, 40, ranking, length=16, at=16 * i, leave=16 * i + 10,
                 sync_event=start if i == 0 else 0, post_event=sent if i == 3 else 0)
        c.signal(start)
        c.wait_event(sent, 2000)
        wait(60)

    def release(port, records, delay):
        for record in records:
            FlowTable.leave(record, now[0] + delay)

    # Detour and expiry: Y waits on plane 1 as a detour and refreshes X's entry, so the entry
    # cannot expire under it.
    lx, ly = pair()
    stall_plane1()
    set_health(0, 2, False)
    ranking = steer(0)
    launch(0, lx, 1, ranking)
    wait(10)
    launch(0, ly, 2, ranking, leave=None)
    held = [tables[0].last]
    wait(40)
    c.qdepth([40, 63, 0, 40])
    wait(10)
    launch(0, ly, 2, ranking, leave=None)
    held.append(tables[0].last)
    wait(10)
    c.plane_cfg(1, "withhold", 0)
    release(0, held, 15)
    wait(60)
    assert [(p.exp_plane, p.collision) for p in c.packets[-3:]] == [(0, 0), (1, 1), (1, 1)]

    # The same with the first Y packet gone less than a gap before the second Y head.
    lx, ly = pair()
    stall_plane1()
    ranking = steer(0)
    launch(0, lx, 1, ranking)
    wait(10)
    launch(0, ly, 2, ranking, leave=None)
    held = [tables[0].last]
    wait(40)
    c.qdepth([40, 63, 0, 40])
    c.plane_cfg(1, "withhold", 0)
    release(0, held, 8)
    wait(20)
    launch(0, ly, 2, ranking)
    wait(60)
    assert [(p.exp_plane, p.collision) for p in c.packets[-3:]] == [(0, 0), (1, 1), (1, 1)]
    set_health(0, 2, True)
    c.drain()

    # Owner's plane goes down: X detours to the next plane and Y keeps following plane 0.
    lx, ly = pair()
    ranking = steer(0)
    launch(0, lx, 1, ranking)
    wait(8)
    launch(0, ly, 2, ranking)
    wait(8)
    set_health(0, 1, False)
    ranking = steer(3)
    launch(0, lx, 1, ranking)
    wait(4)
    launch(0, ly, 2, ranking)
    wait(12)
    set_health(0, 1, True)
    wait(10)
    launch(0, lx, 1, ranking)
    wait(30)
    assert [(p.exp_plane, p.collision) for p in c.packets[-5:]] == [(0, 0), (0, 1), (1, 0), (0, 1), (0, 0)]
    c.drain()

    # Expiry per plane: a departure of another flow to another plane does not keep the entry.
    for port in range(4):
        for plane in range(4):
            first = fresh_label(port)
            launch(port, first, 9, steer(plane))
            wait(90)
            launch(port, fresh_label(port), 9, steer((plane + 1) % 4))
            wait(90)
            launch(port, first, 9, steer((plane + 2) % 4))
            wait(20)
            assert [p.exp_plane for p in c.packets[-3:]] == [plane, (plane + 1) % 4, (plane + 2) % 4]
    c.qdepth([None] * 4)
    c.drain()

    # Waiting packets whose plane goes down move to the next healthy plane, not the least loaded.
    for port in range(4):
        lz = fresh_label(port)
        stall_plane1(0 if port == 2 else 2)
        ranking = steer(1)
        e = c.event()
        held = []
        for i in range(3):
            p = head(port, lz, 7, ranking, length=8, at=8 * i, leave=None, sync_event=e if i == 0 else 0)
            p.exp_plane = tables[port].next_healthy(p.exp_plane, 7, lambda plane, group: plane != 1)
            held.append(tables[port].last)
        c.signal(e)
        wait(20)
        c.qdepth([40, 40, 40, 0])
        set_health(1, 7, False)
        wait(10)
        release(port, held, 40)
        launch(port, lz, 7, [3, 0, 1, 2], leave=50)
        wait(40)
        assert [p.exp_plane for p in c.packets[-4:]] == [2, 2, 2, 2]
        c.plane_cfg(1, "withhold", 0)
        set_health(1, 7, True)
        c.qdepth([None] * 4)
        c.drain()

    c.check_counters()
    c.check_credits()

    # ENTRIES EXPIRE WHILE OTHER FLOWS USE THE SAME PLANE
    # Flow G sends to plane 2 every 100 cycles, far inside the gap of 896 cycles, while F idles for six
    # gaps. F must then leave the full plane 2 for the empty plane 0. K idles for about half a gap and
    # keeps plane 2.
    idle_gap = 56
    timer_div = 15
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    c.axi_wr(REG_TIMER_DIV, timer_div)
    wait(200)
    port = 3
    table = FlowTable(seed, idle_gap, timer_div)
    lf, lk, lg = fresh_label(port), fresh_label(port), fresh_label(port)

    def flow_head(label, group, ranking):
        plane, collided, _ = table.decide(label, group, now[0], healthy, ranking)
        e = c.event()
        p = c.pkt(port, 0, 4, group, label, sync_event=e, exp_plane=plane)
        p.collision = int(collided)
        p.directed = True
        c.signal(e)
        return plane

    ranking = steer(2)
    flow_head(lf, 21, ranking)
    wait(30)
    flow_head(lk, 22, ranking)
    wait(30)
    flow_head(lg, 23, ranking)
    wait(30)
    c.qdepth([0, 40, 63, 40])
    ranking = [0, 1, 3, 2]
    for i in range(60):
        wait(100)
        if i == 5:
            assert flow_head(lk, 22, ranking) == 2
            wait(10)
        flow_head(lg, 23, ranking)
    wait(50)
    assert flow_head(lf, 21, ranking) == 0
    wait(50)
    assert [p.exp_plane for p in c.packets if p.label == lg] == [2] * 61
    c.qdepth([None] * 4)
    c.drain()
    c.check_counters()
    c.check_credits()

    # CUT HEAD AROUND A CHECKPOINT PROMOTION
    # X's first head takes plane 0. A second head of X, cut after one flit by a third head of X in
    # the next cycle, loses its refresh to the third head's read. A checkpoint promoted between the
    # two decisions must still not expire the entry while the second packet waits, so the delay
    # before the pair steps one cycle at a time through several gaps of an idle VC.
    # The second head's group is up on plane 0 alone, so a second head that already finds the entry
    # expired is given plane 0 too and its dropped pick cannot move the flow.
    # Plane 0 gets 17 credits, so a first packet leaves at once and the next one waits for the release.
    c.plane_cfg(0, "init_adaptive", 17)
    c.reset_assert(core=True)
    c.wait(6)
    c.reset_release(core=True)
    c.wait_ready()
    zero_only, all_up = 13, 14
    for plane in (1, 2, 3):
        set_health(plane, zero_only, False)
    c.qdepth([40, 0, 40, 40])
    ranking = [1, 0, 2, 3]
    c.wait(20)
    used = set()

    rounds = ((0, 1, 1, 16), (0, 4, 1, 28), (2, 3, 3, 40))   # TIMER_DIV, IDLE_GAP, tick phases, last delay
    for timer_div, idle_gap, phases, last in rounds:
        tick = timer_div + 1
        c.axi_wr(REG_TIMER_DIV, timer_div)
        c.axi_wr(REG_IDLE_GAP, idle_gap)
        c.plane_cfg(0, "withhold", 1)
        c.wait(100)
        table = FlowTable(0, idle_gap, timer_div)
        release = last + 30
        span = -(-(release + 50 + 2 * idle_gap * tick) // tick) * tick   # whole ticks
        start = c.event()
        c.signal(start)
        clock = 0
        free = 0
        step = 0
        for phase in range(phases):
            for delay in range(2, last + 1):
                at = step * span + phase
                label = label_with_new_index(0, used, label64(rng))
                used.add(flow_hash(label, 0)[0])

                # heads
                first, _, _ = table.decide(label, zero_only, at, healthy, ranking)
                c.pkt(0, 0, 2, zero_only, label, exp_plane=first, wait_cycles=at - free,
                      sync_event=start if step == 0 else 0)
                second, _, _ = table.decide(label, zero_only, at + delay, healthy, ranking, write_back=False,
                                            leave=None, either=True)
                held = [table.last]
                c.pkt(0, 0, 2, zero_only, label, nflits=1, chain=True, exp_plane=second, wait_cycles=delay - 2)
                third, _, _ = table.decide(label, all_up, at + delay + 1, healthy, ranking, leave=None)
                held.append(table.last)
                c.pkt(0, 0, 2, all_up, label, exp_plane=third)
                assert (first, second, third) == (0, 0, 0)
                free = at + delay + 3

                # release
                c.wait(at + release - clock)
                c.plane_cfg(0, "withhold", 0)
                c.wait(40)
                c.plane_cfg(0, "withhold", 1)
                clock = at + release + 40
                for i, record in enumerate(held):
                    FlowTable.leave(record, at + release + 12 * (i + 1))
                step += 1
        c.wait(step * span - clock)

    c.plane_cfg(0, "withhold", 0)
    for plane in (1, 2, 3):
        set_health(plane, zero_only, True)
    c.qdepth([None] * 4)
    c.drain()
    c.check_counters()
    c.check_credits()

    expiry_late(c, rng)
    expiry_early(c, rng)
    return c


# FLOW TABLE: EXPIRY BOUNDS AND A PICK LOST TO A ONE-FLIT CUT (DR-04)

def unused_labels(c, rng, port, count):
    used = {flow_hash(p.label, 0)[0] for p in c.packets if p.port == port}
    labels = []
    for _ in range(count):
        labels.append(label_with_new_index(0, used, label64(rng)))
        used.add(flow_hash(labels[-1], 0)[0])
    return labels


def least_loaded(plane):
    depths = [40] * 4
    depths[plane] = 0
    return depths, [plane] + [p for p in range(4) if p != plane]


def all_up(plane, group):
    return True


def expiry_late(c, rng):
    # X leaves plane 0 from an idle port, its head at the plane pins 8 cycles after the link pins.
    # Y shares X's entry with another tag and arrives past 2 x (IDLE_GAP + 8) + 2 ticks, with plane 2
    # least loaded, so it must find the entry expired and pick plane 2 without a collision. The
    # rounds step X through the phases of the port's probes.
    port = 2
    c.axi_wr(REG_HASH_SEED, 0)
    c.axi_wr(REG_TIMER_DIV, 0)
    for idle_gap, pause, span, rounds in ((50, 136, 207, 8), (300, 850, 961, 6)):
        c.axi_wr(REG_IDLE_GAP, idle_gap)
        c.qdepth(least_loaded(0)[0])
        c.wait(4 * idle_gap)
        start = c.event()
        c.signal(start)
        clock = 0
        free = 0
        for step in range(rounds):
            table = FlowTable(0, idle_gap, 0)
            table.SLACK = 0           # head times are exact on an idle port
            lx, = unused_labels(c, rng, port, 1)
            ly = colliding_label(lx, 0, label64(rng))
            at = step * span
            plane, _, _ = table.decide(lx, 1, at, all_up, least_loaded(0)[1], leave=8)
            c.pkt(port, 0, 2, 1, lx, exp_plane=plane, wait_cycles=at - free,
                  sync_event=start if step == 0 else 0).directed = True
            plane, collided, _ = table.decide(ly, 2, at + pause, all_up, least_loaded(2)[1], leave=8)
            p = c.pkt(port, 0, 2, 2, ly, exp_plane=plane, wait_cycles=pause - 2)
            p.collision = int(collided)
            p.directed = True
            assert (plane, collided) == (2, False)
            free = at + pause + 2

            c.wait(at + pause - 30 - clock)
            c.qdepth(least_loaded(2)[0])
            c.wait(60)
            c.qdepth(least_loaded(0)[0])
            clock = at + pause + 30
        c.wait(rounds * span - clock)
    c.qdepth([None] * 4)
    c.drain()
    c.check_counters()
    c.check_credits()


def expiry_early(c, rng):
    # Port 2 spends the adaptive credits of planes 1 and 2, which then return none. Port 3's packet A
    # waits on plane 1 for 8,300 cycles, so the probe that covers it starts more than 8,192 ticks
    # before it can be promoted. F arrives behind A for plane 2 and is still held when F's next head
    # arrives a gap and 100 cycles after A left, with plane 3 least loaded. F has a packet in the VC,
    # so its entry must not expire and the next head must follow it to plane 2. Plane 0 is left out
    # because the cut-head rounds gave it only 17 credits.
    port, spender = 3, 2
    idle_gap = 4095
    hold = 8300
    late = 5000
    c.axi_wr(REG_HASH_SEED, 0)
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    c.wait(100)
    first = len(c.packets)

    # stall planes 1 and 2
    for plane in (1, 2):
        c.plane_cfg(plane, "withhold", 1)
        c.qdepth(least_loaded(plane)[0])
        c.wait(10)
        label, = unused_labels(c, rng, spender, 1)
        start = c.event()
        sent = c.event()
        for i in range(4):
            c.pkt(spender, 0, 16, 30, label, exp_plane=plane, sync_event=start if i == 0 else 0,
                  post_event=sent if i == 3 else 0).directed = True
        c.signal(start)
        c.wait_event(sent, 2000)
        c.wait(60)

    # A waits on plane 1, F behind it for plane 2
    table = FlowTable(0, idle_gap, 0)
    la, lf = unused_labels(c, rng, port, 2)
    heads = []
    clock = -10
    for at, label, length, group, plane in ((0, la, 16, 31, 1), (late, lf, 4, 32, 2)):
        c.wait(at - 10 - clock)
        depths, ranking = least_loaded(plane)
        c.qdepth(depths)
        c.wait(10)
        clock = at
        e = c.event()
        decided, _, _ = table.decide(label, group, at, all_up, ranking, leave=None)
        heads.append(table.last)
        c.pkt(port, 0, length, group, label, exp_plane=decided, sync_event=e).directed = True
        c.signal(e)
    c.wait(hold - late)
    c.plane_cfg(1, "withhold", 0)
    FlowTable.leave(heads[0], hold + 20)

    # F's next head, a gap and 100 cycles after A left
    again = hold + idle_gap + 100
    depths, ranking = least_loaded(3)
    c.wait(again - hold - 10)
    c.qdepth(depths)
    c.wait(10)
    e = c.event()
    plane, _, _ = table.decide(lf, 32, again, all_up, ranking)
    c.pkt(port, 0, 4, 32, lf, exp_plane=plane, sync_event=e).directed = True
    c.signal(e)
    assert plane == 2
    c.wait(100)
    c.plane_cfg(2, "withhold", 0)
    c.wait(200)
    c.check_delivered(first, len(c.packets) - 1)
    c.qdepth([None] * 4)
    c.drain()
    c.check_counters()
    c.check_credits()


def lost_pick(c, rng):
    # A's head is cut after one flit by B's head in the next cycle, so B's read takes the table port
    # and A's pick of the least loaded plane is never written. A's next packet follows about 60
    # cycles after A left, with another plane least loaded, and must leave on A's plane.
    port = 1
    idle_gap = 400
    c.axi_wr(REG_HASH_SEED, 0)
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    table = FlowTable(0, idle_gap, 0)
    now = 0
    for length, plane, other in ((2, 1, 3), (16, 3, 0)):
        la, lb = unused_labels(c, rng, port, 2)
        depths, ranking = least_loaded(plane)
        c.qdepth(depths)
        c.wait(10)
        now += 10
        e = c.event()
        cut, _, _ = table.decide(la, 1, now, all_up, ranking, write_back=False)
        c.pkt(port, 0, length, 1, la, nflits=1, chain=True, exp_plane=cut, sync_event=e).directed = True
        table.decide(lb, 2, now + 1, all_up, ranking)
        c.pkt(port, 0, 2, 2, lb).directed = True
        c.signal(e)
        c.wait(58)

        depths, ranking = least_loaded(other)
        c.qdepth(depths)
        c.wait(10)
        now += 68
        e = c.event()
        later, _, _ = table.decide(la, 1, now, all_up, ranking)
        c.pkt(port, 0, 2, 1, la, exp_plane=later, sync_event=e).directed = True
        c.signal(e)
        c.wait(60)
        now += 60
        assert cut == later == plane
    c.axi_wr(REG_TIMER_DIV, 255)
    c.qdepth([None] * 4)
    c.drain()
    c.check_credits()
    c.check_counters()


def dropped_refresh(c, rng):
    # X's first packet leaves plane 1, whose credits port 2 then spends. X's next head is cut after
    # one flit by A's head, and A's by B's, so X's time refresh is the write-back that is dropped
    # for A's new plane while the three packets wait on plane 1. The port's waiting probe must go
    # with it, so X's head a gap and 20 cycles later must still find plane 1 although plane 3 is
    # least loaded. The drop steps through the gap in which a probe that started after X's first
    # packet waits. It stays within a gap of X's first departure, since an entry that had expired
    # would give X a new plane, which is kept over A's, and A's packet would be dropped instead.
    port, spender, plane, other = 0, 2, 1, 3
    idle_gap = 400
    flow_group, held_group, spender_group = 40, 41, 42
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    set_groups(c, {held_group: [plane]})

    def healthy(candidate, group):
        return group != held_group or candidate == plane

    first = len(c.packets)
    for drop in range(120, 361, 60):
        depths, ranking = least_loaded(plane)
        c.qdepth(depths)
        c.wait(10)

        # X leaves, then plane 1 stalls
        table = FlowTable(0, idle_gap, 0)
        label_x, label_a, label_b = unused_labels(c, rng, port, 3)
        start = c.event()
        planes = [table.decide(label_x, flow_group, 0, healthy, ranking)[0]]
        c.pkt(port, 0, 2, flow_group, label_x, exp_plane=planes[0], sync_event=start).directed = True
        c.signal(start)
        c.wait(20)
        c.plane_cfg(plane, "withhold", 1)
        label, = unused_labels(c, rng, spender, 1)
        start = c.event()
        for i in range(4):
            c.pkt(spender, 0, 16, spender_group, label, exp_plane=plane,
                  sync_event=start if i == 0 else 0).directed = True
        c.signal(start)
        c.wait(drop - 20)

        # chain of cut heads
        start = c.event()
        held = []
        for offset, label, group in ((0, label_x, flow_group), (1, label_a, held_group), (2, label_b, held_group)):
            decided, _, _ = table.decide(label, group, drop + offset, healthy, ranking, write_back=offset == 2,
                                         leave=None)
            planes.append(decided)
            held.append(table.last)
            c.pkt(port, 0, 2, group, label, nflits=1 if offset < 2 else None, chain=offset < 2, exp_plane=decided,
                  sync_event=start if offset == 0 else 0).directed = True
        c.signal(start)

        # X again with plane 3 least loaded
        later = drop + idle_gap + 20
        depths, ranking = least_loaded(other)
        c.wait(later - drop - 10)
        c.qdepth(depths)
        c.wait(10)
        start = c.event()
        planes.append(table.decide(label_x, flow_group, later, healthy, ranking, leave=None)[0])
        held.append(table.last)
        c.pkt(port, 0, 2, flow_group, label_x, exp_plane=planes[-1], sync_event=start).directed = True
        c.signal(start)
        assert planes == [plane] * 5
        c.wait(20)
        c.plane_cfg(plane, "withhold", 0)
        for i, record in enumerate(held):
            FlowTable.leave(record, later + 20 + 10 + 4 * i)
        c.wait(2 * idle_gap + 60)

    set_groups(c, {held_group: range(4)})
    c.axi_wr(REG_TIMER_DIV, 255)
    c.qdepth([None] * 4)
    c.drain()
    c.check_delivered(first, len(c.packets) - 1)
    c.check_credits()
    c.check_counters()


def second_cut(c, rng):
    # Heads of A, B and C arrive in cycles 0, 1 and 2, and A and B are each cut after one flit by
    # the next, so both their write-backs wait when C reads the table. A and B are fresh flows, and
    # of their two new planes A's is kept and B's packet is dropped. With another plane least loaded,
    # A's next packet must follow A's first plane and B's next one finds its entry empty. In the
    # next rounds A or B first leaves plane 3 and then only refreshes its entry, which gives way to
    # the other's new plane, and in the last one C is cut by D in cycle 3, so C's new plane meets
    # A's and C's packet is dropped too. C's or D's group is up on plane 2 alone, since the load
    # pick would see the chain's own requests.
    port = 3
    idle_gap = 300
    held_group, free_group = 43, 44
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    set_groups(c, {held_group: [2]})
    table = FlowTable(0, idle_gap, 0)
    now = [0]

    def healthy(candidate, group):
        return group != held_group or candidate == 2

    def wait(cycles):
        c.wait(cycles)
        now[0] += cycles

    def steer(plane):
        depths, ranking = least_loaded(plane)
        c.qdepth(depths)
        wait(10)
        return ranking

    def head(label, group, ranking, offset=0, cut=False, **kw):
        plane, collided, _ = table.decide(label, group, now[0] + offset, healthy, ranking, write_back=not cut)
        fate = dict(exp_plane=plane) if plane is not None else dict(no_plane="drop")
        p = c.pkt(port, 0, 2, group, label, nflits=1 if cut else None, chain=cut, **fate, **kw)
        p.collision = int(collided)
        p.directed = True
        return plane

    def alone(label, group, ranking):
        e = c.event()
        plane = head(label, group, ranking, sync_event=e)
        c.signal(e)
        wait(20)
        return plane

    rounds = [
        ("new", "new", False, [0, None, 2], [0, 1]),
        ("refresh", "new", False, [3, 0, 2], [3, 0]),
        ("new", "refresh", False, [0, 3, 2], [0, 3]),
        ("new", "new", True, [0, None, None, 2], [0, 1, 1]),
    ]
    first = len(c.packets)
    for earlier, later, third, chain_planes, next_planes in rounds:
        labels = unused_labels(c, rng, port, 4)
        for kind, label in ((earlier, labels[0]), (later, labels[1])):
            if kind == "refresh":
                assert alone(label, free_group, steer(3)) == 3

        # chain of cut heads
        ranking = steer(0)
        flows = [(labels[0], free_group), (labels[1], free_group)]
        if third:
            flows.append((labels[2], free_group))
        last = (labels[3 if third else 2], held_group)
        start = c.event()
        planes = [head(label, group, ranking, offset, True, sync_event=start if offset == 0 else 0)
                  for offset, (label, group) in enumerate(flows)]
        planes.append(head(*last, ranking, len(flows)))
        c.signal(start)
        wait(30)
        assert planes == chain_planes

        # the cut flows again, within the gap
        ranking = steer(1)
        assert [alone(label, group, ranking) for label, group in flows] == next_planes
        wait(20)

    set_groups(c, {held_group: range(4)})
    c.axi_wr(REG_TIMER_DIV, 255)
    c.qdepth([None] * 4)
    c.drain()
    c.check_delivered(first, len(c.packets) - 1)
    c.check_credits()
    c.check_counters()



def replaced_pick(c):
    # Heads of X, X, Y and a fourth flow arrive in cycles 0 to 3, and the first three are each cut
    # after one flit. X's second head is given X's waiting pick and its refresh replaces it, which
    # still counts as a new plane, since the table does not hold X's plane yet. It meets Y's pick of
    # another entry at the fourth head's read, so Y's packet is dropped and X keeps plane 0. The
    # fourth head is X, a flow that collides with X's entry, or a flow of a third entry whose group
    # is up on plane 2 alone. X's next head comes within the gap with plane 1 least loaded.
    rng = random.Random(47)
    port = 2
    idle_gap = 300
    held_group, free_group, other_group = 45, 46, 47
    c.axi_wr(REG_TIMER_DIV, 0)
    c.axi_wr(REG_IDLE_GAP, idle_gap)
    set_groups(c, {held_group: [2]})
    table = FlowTable(0, idle_gap, 0)
    now = [0]

    def healthy(candidate, group):
        return group != held_group or candidate == 2

    def wait(cycles):
        c.wait(cycles)
        now[0] += cycles

    def steer(plane):
        depths, ranking = least_loaded(plane)
        c.qdepth(depths)
        wait(10)
        return ranking

    def head(label, group, ranking, offset=0, cut=False, **kw):
        plane, collided, _ = table.decide(label, group, now[0] + offset, healthy, ranking, write_back=not cut)
        fate = dict(exp_plane=plane) if plane is not None else dict(no_plane="drop")
        p = c.pkt(port, 0, 2, group, label, nflits=1 if cut else None, chain=cut, **fate, **kw)
        p.collision = int(collided)
        p.directed = True
        return plane, collided

    first = len(c.packets)
    for fourth in ("same", "colliding", "other"):
        label_x, label_y, label_w = unused_labels(c, rng, port, 3)
        last = {
            "same": (label_x, free_group, (0, False)),
            "colliding": (colliding_label(label_x, 0, label64(rng)), other_group, (0, True)),
            "other": (label_w, held_group, (2, False)),
        }[fourth]

        # chain of cut heads
        ranking = steer(0)
        start = c.event()
        chain = [head(label, free_group, ranking, offset, True, sync_event=start if offset == 0 else 0)
                 for offset, label in enumerate((label_x, label_x, label_y))]
        chain.append(head(last[0], last[1], ranking, 3))
        c.signal(start)
        wait(30)
        assert chain == [(0, False), (0, False), (None, False), last[2]]

        # X again, within the gap
        ranking = steer(1)
        start = c.event()
        assert head(label_x, free_group, ranking, sync_event=start) == (0, False)
        c.signal(start)
        wait(40)

    set_groups(c, {held_group: range(4)})
    c.axi_wr(REG_TIMER_DIV, 255)
    c.qdepth([None] * 4)
    c.drain()
    c.check_delivered(first, len(c.packets) - 1)
    c.check_credits()
    c.check_counters()


def health_window_edge(c, rng):
    # S's flow holds plane 2, and plane 2 goes down for S's group in a cycle t that steps one cycle
    # at a time over S's path. S comes alone, then behind a 2-flit packet whose request waits while
    # a 16-flit packet of port 0 holds plane 2, so that S's request queues behind it, and then
    # behind a 3-flit packet that waits in the same way, so that S is pushed and granted straight
    # after its front check. Each S must leave plane 2 with its head at the plane pins by cycle
    # t + 11 or move to plane 3, or be dropped when plane 2 is the only plane of its group.
    port, blocker, plane, detour = 1, 0, 2, 3
    only_here, moved, lone = 60, 61, 62
    lead_at = -30

    # length and delay of the packet ahead of S, and the update's cycles from S's head
    paths = [(0, 2, range(-3, 9)), (2, 0, range(-4, 21)), (3, 1, range(4, 18))]
    set_groups(c, {only_here: [plane], lone: [plane]})
    c.wait(20)
    first = len(c.packets)
    label_s, label_ahead = unused_labels(c, rng, port, 2)
    label_b, = unused_labels(c, rng, blocker, 1)
    for group in (moved, lone):
        lead = c.event()
        block = c.event()
        free = {port: lead_at + 2, blocker: None}
        steps = [(lead_at, "lead")]

        def send(at, on, length, packet_group, label, **kw):
            if free[on] is None:
                steps.append((at, "block"))
                kw["sync_event"] = block
            else:
                kw["wait_cycles"] = at - free[on]
            free[on] = at + length
            c.pkt(on, 0, length, packet_group, label, exp_plane=plane, **kw).directed = True

        c.pkt(port, 0, 2, only_here, label_s, exp_plane=plane, sync_event=lead).directed = True
        clock = 0
        for ahead, delay, offsets in paths:
            span = 60 if ahead else 40
            for step in offsets:
                arrival = clock + 2 + delay + ahead
                if ahead:
                    send(clock, blocker, 16, only_here, label_b)
                    send(clock + 2 + delay, port, ahead, only_here, label_ahead)
                if group == moved:
                    send(arrival, port, 2, group, label_s, also_on=[detour])
                else:
                    send(arrival, port, 2, group, label_s, no_plane="either")
                steps += [(arrival + step, "down"), (clock + span - 15, "up")]
                clock += span

        now = lead_at
        for at, what in sorted(steps):
            c.wait(at - now)
            now = at
            if what == "lead":
                c.signal(lead)
            elif what == "block":
                c.signal(block)
            else:
                c.health(plane, group, what == "up")
        c.wait(30)
    c.check_delivered(first, len(c.packets) - 1)
    set_groups(c, {only_here: range(4), lone: range(4)})
    c.drain()
    c.check_counters()
    c.check_credits()


# REGISTERS

def registers():
    rng = random.Random(21)
    c = Case("registers", 16000)
    c.wait_ready()

    # reset values
    c.axi_rd(REG_ID, ID_VALUE)
    c.axi_rd(REG_STATUS, 1, mask=1)
    c.axi_rd(REG_HASH_SEED, 0)
    c.axi_rd(REG_IDLE_GAP, 64, mask=0xFFF)
    c.axi_rd(REG_TIMER_DIV, 255, mask=0xFFFF)
    c.axi_rd(REG_ERR_INJ, 0, mask=0x807F_FFFF)
    for port in range(4):
        for kind in COUNTER_KINDS:
            c.axi_rd(port_counter(kind, port), 0)
    for plane in range(4):
        c.axi_rd(plane_counter(plane), 0)
        for word in range(2):
            c.axi_rd(health_addr(plane, word), 0xFFFF_FFFF)

    # read and write
    c.axi_wr(REG_HASH_SEED, 0xA5A5_5A5A)
    c.axi_rd(REG_HASH_SEED, 0xA5A5_5A5A)
    c.axi_wr(REG_IDLE_GAP, 0xFFFF_FABC)
    c.axi_rd(REG_IDLE_GAP, 0xABC, mask=0xFFF)
    c.axi_wr(REG_TIMER_DIV, 0x1234)
    c.axi_rd(REG_TIMER_DIV, 0x1234, mask=0xFFFF)
    inj = err_inj_value(2, 1, 4, 33, 40, True, 5, arm=False)
    c.axi_wr(REG_ERR_INJ, inj)
    c.axi_rd(REG_ERR_INJ, inj, mask=0x807F_FFFF)
    c.axi_wr(REG_ERR_INJ, 0)
    c.axi_wr(health_addr(2, 1), 0xFFFF_0000)
    c.axi_rd(health_addr(2, 1), 0xFFFF_0000)
    c.axi_wr(health_addr(2, 1), 0xFFFF_FFFF)

    # read-only registers ignore writes
    c.axi_wr(REG_ID, 0)
    c.axi_rd(REG_ID, ID_VALUE)
    c.axi_wr(REG_STATUS, 0)
    c.axi_rd(REG_STATUS, 1, mask=1)

    # partial strobes
    for strb in (0x0, 0x1, 0x3, 0x7, 0x8, 0xE):
        c.axi_wr(REG_HASH_SEED, 0x1234_5678, strb=strb, resp=SLVERR)
    c.axi_rd(REG_HASH_SEED, 0xA5A5_5A5A)
    c.axi_wr(health_addr(1, 0), 0, strb=0x7, resp=SLVERR)
    c.axi_rd(health_addr(1, 0), 0xFFFF_FFFF)

    # unmapped addresses
    for addr in (0x018, 0x01C, 0x0FC, 0x118, 0x11C, 0x180, 0x1FC, 0x204, 0x20C, 0x240, 0x2FC,
                 0x320, 0x3FC, 0x400, 0x800, 0xFFC):
        c.axi_rd(addr, resp=DECERR)
    for addr in (0x018, 0x204, 0x320, 0xFFC):
        c.axi_wr(addr, 0xDEAD_BEEF, resp=DECERR)
    c.axi_rd(REG_HASH_SEED, 0xA5A5_5A5A)
    c.axi_wr(REG_HASH_SEED, 0)
    c.axi_wr(REG_IDLE_GAP, 64)
    c.axi_wr(REG_TIMER_DIV, 255)

    # counters count, read and clear
    e = c.event()
    for port in range(4):
        for i in range(3 + port):
            c.pkt(port, i & 1, rng.randint(2, 16), rng.randrange(64), label64(rng), sync_event=e)
    c.signal(e)
    c.drain()
    c.check_counters()
    c.clear_counters()
    c.check_counters()
    e = c.event()
    for port in range(4):
        c.pkt(port, 0, 4, rng.randrange(64), label64(rng), sync_event=e)
    c.signal(e)
    c.drain()
    c.check_counters()

    # AXI write against a health update on one bit of the same word
    for offset in range(16):
        c.health_scan(2, 37, False, offset, 0xFFFF_FFFF)
    c.health_scan_check(1)
    for offset in range(16):
        c.health_scan(3, 12, True, offset, 0)
    c.health_scan_check(0)
    c.axi_wr(health_addr(2, 1), 0xFFFF_FFFF)
    c.axi_wr(health_addr(3, 0), 0xFFFF_FFFF)
    c.health(2, 37, True)
    c.health(3, 12, True)
    c.wait(20)
    c.axi_rd(health_addr(2, 1), 0xFFFF_FFFF)
    c.axi_rd(health_addr(3, 0), 0xFFFF_FFFF)
    return c


CASES = [workload, latency, b2b, fairness, flows4, resets, err_inj, link_errors, plane_fail,
         queued_fail, collisions, registers]

# packet and command memories of the testbench
TB_PACKETS = 16384
TB_COMMANDS = 4096


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for make in CASES:
        if args.cases and make.__name__ not in args.cases:
            continue
        case = make()
        case.write(args.out, GENERATOR)
        print("%-12s %5d packets %5d commands" % (case.name, len(case.packets), len(case.cmds)))
        if len(case.packets) > TB_PACKETS or len(case.cmds) > TB_COMMANDS:
            sys.exit("%s does not fit the testbench's %d packets and %d commands"
                     % (case.name, TB_PACKETS, TB_COMMANDS))


if __name__ == "__main__":
    main()
