#!/usr/bin/env python3
# Capture aggregator reference model

import argparse
import random
import sys
from pathlib import Path

MASK64 = (1 << 64) - 1
MASK96 = (1 << 96) - 1
PORTS = 16
PORTS_PER_NORMALIZER = 4
UNITS_PER_NS = 1 << 16
LOCAL_STEP_RESET = (69905 << 32) | 0x1111_1111
STEP_CAP = 1 << 20

REGISTER_RESET = {
    "KP": 0x4000_0000,
    "KI": 0x0000_0100,
    "LOCAL_STEP_FRAC": 0x1111_1111,
    "LOCAL_STEP_INT": 69905,
    "TRIM_SHIFT": 20,
    "STEP_LIMIT": 0x0010_0000,
    "RELOCK_LIMIT": 0x0400_0000,
    "PORT_ENABLE": 0,
    "STATUS_PORT": 0,
    "IDLE_LIMIT": 0x4000_0000,
    "ALLOWANCE": 0x0100_0000,
}


def wrap64(value):
    return value & MASK64


def signed(value, bits=64):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def earlier(a, b):
    """Modular order of two times: a is earlier than b."""
    return signed(a - b) < 0


def later_of(a, b):
    return b if earlier(a, b) else a


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


class Config:
    def __init__(self, **values):
        self.kp = REGISTER_RESET["KP"]
        self.ki = REGISTER_RESET["KI"]
        self.local_step = LOCAL_STEP_RESET
        self.trim_shift = REGISTER_RESET["TRIM_SHIFT"]
        self.step_limit = REGISTER_RESET["STEP_LIMIT"]
        self.relock_limit = REGISTER_RESET["RELOCK_LIMIT"]
        self.port_enable = REGISTER_RESET["PORT_ENABLE"]
        self.status_port = REGISTER_RESET["STATUS_PORT"]
        self.idle_limit = REGISTER_RESET["IDLE_LIMIT"]
        self.allowance = [REGISTER_RESET["ALLOWANCE"]] * PORTS
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.allowance = list(self.allowance)
        return other


class Servo:
    """Offset, anchor, rate and lock of one port, and the conversion that they define."""

    def __init__(self):
        self.offset = 0
        self.anchor = 0
        self.rate = 0
        self.locked = False

    def state(self):
        return (self.offset, self.anchor, self.rate, self.locked)

    def convert(self, local):
        product = signed(local - self.anchor) * self.rate
        return wrap64(local + self.offset + (product >> 40))

    def serve(self, local, master, config):
        """Serve one sync sample. Returns 'lock' for a lock or relock, else 'track'."""
        common = self.convert(local)
        error = signed(master - common)
        if not self.locked or abs(error) > config.relock_limit:
            self.offset = wrap64(master - local)
            self.anchor = local
            self.locked = True
            return "lock"
        proportional = (error * signed(config.kp, 32)) >> 32
        integral = (error * signed(config.ki, 32)) >> 32
        backward = min(config.step_limit, STEP_CAP)
        if proportional < -backward:
            proportional = -backward
        self.offset = wrap64(common + proportional - local)
        self.anchor = local
        self.rate = sat32(self.rate + integral)
        return "track"


class Estimate:
    """Local-time estimate E, trim accumulator P and step S, each with 32 fraction bits."""

    def __init__(self, step=LOCAL_STEP_RESET):
        self.estimate = 0
        self.accumulator = 0
        self.step = step

    @property
    def local(self):
        return (self.estimate >> 32) & MASK64

    def tick(self, locked, config):
        if not locked:
            self.step = config.local_step
        self.estimate = (self.estimate + self.step) & MASK96
        self.accumulator = (self.accumulator + self.step) & MASK96

    def record(self, timestamp):
        if earlier(self.local, timestamp):
            self.estimate = timestamp << 32

    def sample(self, local, first, config):
        self.estimate = local << 32
        if not first:
            difference = signed(local - (self.accumulator >> 32))
            self.step = (self.step + ((difference << 32) >> config.trim_shift)) & ((1 << 56) - 1)
        self.accumulator = local << 32


class Port:
    def __init__(self, index):
        self.index = index
        self.servo = Servo()
        self.estimate = Estimate()
        self.bound = 0
        self.taking_part = False
        self.joined = False
        self.behind = False
        self.leaf = []
        self.accepted = 0
        self.late = 0
        self.absent = 0

    def bound_candidate(self, config):
        return wrap64(self.servo.convert(self.estimate.local) - config.allowance[self.index])

    def update_bound(self, config):
        candidate = self.bound_candidate(config)
        if self.joined:
            self.bound = candidate
            self.joined = False
        else:
            self.bound = later_of(self.bound, candidate)

    def take(self, timestamp, descriptor, config, reference):
        """Late check of one transferred record. Returns the accepted record or None."""
        if not self.taking_part:
            self.absent += 1
            return None
        if self.joined:
            self.update_bound(config)
        common = self.servo.convert(timestamp)
        if earlier(common, self.bound) or (self.behind and reference is not None and earlier(common, reference)):
            self.late += 1
            return None
        self.behind = False
        self.accepted += 1
        self.bound = common
        self.estimate.record(timestamp)
        return (common, self.index, descriptor)


class OutputStage:
    def __init__(self):
        self.last = 0
        self.last_valid = False
        self.idle = 0
        self.merged = 0
        self.dropped = 0

    def offer(self, record, config, discarded=False):
        """One cycle of the output stage; record is the merge's output or None."""
        if record is None:
            self.idle += 1
            if config.idle_limit and self.idle >= config.idle_limit:
                self.last_valid = False
            return None
        self.idle = 0
        if discarded:
            self.dropped += 1
            return None
        common = record[0]
        if config.idle_limit and self.last_valid and earlier(common, self.last):
            self.dropped += 1
            return None
        self.last = common
        self.last_valid = True
        self.merged += 1
        return record


class Aggregator:
    """The whole block at transaction level: one record per cycle at most, with no pipeline delay.

    The order of records, the drops and the counters are those of the block. The cycle in
    which each of them shows at the ports is not modelled.
    """

    def __init__(self, config=None):
        self.config = (config or Config()).copy()
        self.ports = [Port(index) for index in range(PORTS)]
        self.discarded = []
        self.pending = [None] * PORTS
        self.turn = [0] * (PORTS // PORTS_PER_NORMALIZER)
        self.output = OutputStage()
        self.passed = None
        self.sync_taken = 0
        self.sync_dropped = 0
        self.configured = True
        self.cycle = 0
        self.refresh()

    def refresh(self):
        for port in self.ports:
            enabled = bool(self.config.port_enable >> port.index & 1)
            if not enabled:
                port.servo.locked = False
            taking_part = enabled and port.servo.locked and self.configured
            if taking_part and not port.taking_part:
                port.joined = True
                port.behind = False
                self.discarded.extend(port.leaf)
                port.leaf = []
            port.taking_part = taking_part

    def apply(self, config):
        self.config = config.copy()
        self.configured = True
        self.refresh()

    def clear(self):
        self.configured = False
        self.refresh()

    def sync(self, port, local, master):
        if not self.configured:
            return
        if self.pending[port] is not None:
            self.sync_dropped += 1
        self.pending[port] = (local, master)

    def serve_samples(self):
        for normalizer in range(len(self.turn)):
            for step in range(PORTS_PER_NORMALIZER):
                index = normalizer * PORTS_PER_NORMALIZER + (self.turn[normalizer] + step) % PORTS_PER_NORMALIZER
                if self.pending[index] is not None:
                    local, master = self.pending[index]
                    self.pending[index] = None
                    port = self.ports[index]
                    first = not port.servo.locked
                    outcome = port.servo.serve(local, master, self.config)
                    port.estimate.sample(local, first or outcome == "lock", self.config)
                    self.sync_taken += 1
                    self.turn[normalizer] = (index + 1) % PORTS_PER_NORMALIZER
                    if outcome == "lock":
                        port.taking_part = False
                    self.refresh()
                    break

    def capture(self, port, timestamp, descriptor):
        accepted = self.ports[port].take(timestamp, descriptor, self.config, self.reference())
        if accepted is not None:
            self.ports[port].leaf.append(accepted)
        return accepted is not None

    def merge(self):
        """The record that the tree emits this cycle, if any: the smallest key by time, then port.

        The winning key, bound or record, also raises the passed time, which is dropped once every
        port is absent and no record waits.
        """
        best = None
        for port in self.ports:
            if port.leaf:
                key = (port.leaf[0][0], port.index, True)
            elif port.taking_part and not port.behind:
                key = (port.bound, port.index, False)
            else:
                continue
            if best is None or earlier(key[0], best[0]) or (key[0] == best[0] and key[1] < best[1]):
                best = key
        if best is None:
            self.passed = None
            return None
        if self.passed is None or not earlier(best[0], self.passed):
            self.passed = best[0]
        if not best[2]:
            return None
        return self.ports[best[1]].leaf.pop(0)

    def reference(self):
        """The later of the last record out, while the order check holds it, and the passed time."""
        times = []
        if self.output.last_valid and self.config.idle_limit:
            times.append(self.output.last)
        if self.passed is not None:
            times.append(self.passed)
        if not times:
            return None
        return times[0] if len(times) == 1 else later_of(times[0], times[1])

    def update_behind(self, port):
        """A port is behind while its bound lies more than its allowance plus RELOCK_LIMIT below the reference time."""
        reference = self.reference()
        if not port.taking_part or reference is None:
            port.behind = False
            return
        reach = wrap64(reference - self.config.allowance[port.index] - self.config.relock_limit)
        port.behind = earlier(port.bound, reach)

    def step(self):
        """Advance one cycle and return the record that leaves on out_*, if any.

        Records discarded at a join leave ahead of every other record, and the output stage drops them.
        """
        self.serve_samples()
        for port in self.ports:
            port.estimate.tick(port.servo.locked, self.config)
            if port.taking_part:
                port.update_bound(self.config)
            self.update_behind(port)
        self.cycle += 1
        if self.discarded:
            return self.output.offer(self.discarded.pop(0), self.config, discarded=True)
        return self.output.offer(self.merge(), self.config)

    def counters(self):
        return {
            "ACCEPTED": [port.accepted for port in self.ports],
            "LATE": [port.late for port in self.ports],
            "ABSENT": [port.absent for port in self.ports],
            "MERGED": self.output.merged,
            "OUTPUT_DROPPED": self.output.dropped,
            "SYNC_TAKEN": self.sync_taken,
            "SYNC_DROPPED": self.sync_dropped,
        }


# Vectors for the testbench

def conversion_vectors(generator, count):
    corners = [
        (0, 0, 0, 0),
        (MASK64, 1, (1 << 31) - 1, 0),
        (1 << 63, MASK64, -(1 << 31), 5),
        (0x0123_4567_89AB_CDEF, 0x7FFF_FFFF_FFFF_FFFF, -1, 0x8000_0000_0000_0000),
        (0x0123_4567_89AB_CDEF, 0x8000_0000_0000_0000, (1 << 31) - 1, 0x7FFF_FFFF_FFFF_FFFF),
        (MASK64 - (1 << 40), MASK64 - 1000, 12345, 2000),
    ]
    rows = []
    for offset, anchor, rate, local in corners:
        rows.append((offset, anchor, rate, local))
    while len(rows) < count:
        anchor = generator.getrandbits(64)
        spread = generator.choice((16, 32, 48, 63))
        local = wrap64(anchor + signed(generator.getrandbits(spread + 1), spread + 1))
        rate = signed(generator.getrandbits(32), 32)
        rows.append((generator.getrandbits(64), anchor, rate, local))
    lines = []
    for offset, anchor, rate, local in rows:
        servo = Servo()
        servo.offset, servo.anchor, servo.rate = offset, anchor, rate
        lines.append(f"{offset:016x}{anchor:016x}{rate & 0xFFFF_FFFF:08x}{local:016x}{servo.convert(local):016x}")
    return lines


def servo_steps(generator):
    """A servo sequence for one port: unsynchronized start, overshoot, clamps, saturation and relock.

    Each row holds the configuration for the sample, the sample and the state expected after it.
    Samples follow the nominal local clock, one every SERVO_INTERVAL cycles.
    """
    interval_units = SERVO_INTERVAL * 69905
    local = 0x3C00_0000_0000_0000 + generator.getrandbits(40)
    master = wrap64(local - 3 * 1_000_000_000 * UNITS_PER_NS)
    base = dict(kp=0x4000_0000, ki=0x0000_0100, step_limit=0x0010_0000, relock_limit=0x0400_0000)
    wide = dict(base, ki=0x7FFF_FFFF, relock_limit=0xFFFF_FFFF)
    plan = [
        (base, None),
        (base, -0x00C0_0000),
        (base, +0x0080_0000),
        (base, -0x0040_0000),
        (base, +0x0020_0000),
        (dict(base, step_limit=0x0000_4000), -0x0100_0000),
        (dict(base, step_limit=0xFFFF_FFFF), -0x0100_0000),
        (wide, +0xF000_0000),
        (wide, +0xF000_0000),
        (dict(wide, ki=-0x8000_0000), -0x0000_1000),
        (wide, -0xF000_0000),
        (wide, -0xF000_0000),
        (wide, -0xF000_0000),
        (dict(base, kp=-0x2000_0000, ki=0), +0x0000_8000),
        (dict(base, ki=0), +0x0800_0000),
        (base, 0),
        (base, +0x0000_0100),
    ]
    servo = Servo()
    rows = []
    for settings, error in plan:
        config = Config(**settings)
        local = wrap64(local + interval_units)
        if error is None:
            sample_master = master
        else:
            sample_master = wrap64(servo.convert(local) + error)
        servo.serve(local, sample_master, config)
        rows.append(
            f"{config.kp & 0xFFFF_FFFF:08x}{config.ki & 0xFFFF_FFFF:08x}{config.step_limit:08x}{config.relock_limit:08x}"
            f"{local:016x}{sample_master:016x}"
            f"{servo.offset:016x}{servo.anchor:016x}{servo.rate & 0xFFFF_FFFF:08x}{int(servo.locked):08x}")
    return rows


SERVO_INTERVAL = 500


def write_vectors(folder, seed):
    generator = random.Random(seed)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by model/aggregator_model.py --write {folder} --seed {seed}; do not edit\n"
    files = {
        "conversion.hex": (conversion_vectors(generator, 250),
                           "// offset anchor rate local common\n"),
        "servo_steps.hex": (servo_steps(generator),
                            "// kp ki step_limit relock_limit local master offset anchor rate locked\n"),
    }
    for name, (lines, columns) in files.items():
        (folder / name).write_text(header + columns + "\n".join(lines) + "\n")
        print(f"wrote {folder / name}: {len(lines)} rows")


# Self-check of the model on a small scenario

def self_check(seed):
    generator = random.Random(seed)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    print("checking conversion corners")
    servo = Servo()
    servo.offset, servo.anchor, servo.rate = 5, 100, 1 << 30
    expect(servo.convert(100 + (1 << 12)) == wrap64(100 + (1 << 12) + 5 + (1 << 2)), "positive rate")
    servo.rate = -(1 << 30)
    expect(servo.convert(100 + 1) == wrap64(100 + 1 + 5 - 1), "arithmetic shift rounds down")

    print("checking servo lock, clamp and saturation")
    config = Config()
    servo = Servo()
    expect(servo.serve(1000, 10, config) == "lock" and servo.convert(1000) == 10, "first sample locks")
    servo.serve(2000, wrap64(servo.convert(2000) - (1 << 24)), config)
    expect(servo.convert(2000) == wrap64(1010 - STEP_CAP), "backward step clamped to 2^20")
    config.ki = 0x7FFF_FFFF
    config.relock_limit = 0xFFFF_FFFF
    for local in (3000, 4000):
        servo.serve(local, wrap64(servo.convert(local) + 0xF000_0000), config)
    expect(servo.rate == (1 << 31) - 1, "rate saturates high")

    print("checking merge order, late drops and counters")
    config = Config(port_enable=0xFFFF, allowance=[4 * 69905] * PORTS)
    model = Aggregator(config)
    master = 1 << 40
    locals_ = [generator.getrandbits(64) for _ in range(PORTS)]
    for index in range(PORTS):
        model.sync(index, locals_[index], master)
    for _ in range(8):
        model.step()
    sent = [0] * PORTS
    emitted = []
    for cycle in range(4000):
        now = 8 + cycle
        for index in range(PORTS):
            if generator.random() < 0.05:
                age = generator.choice((0, 0, 0, 1, 2, 20))
                timestamp = wrap64(locals_[index] + (now - age) * 69905)
                model.capture(index, timestamp, (index << 44) | sent[index])
                sent[index] += 1
        record = model.step()
        if record is not None:
            emitted.append(record)
    for _ in range(64):
        record = model.step()
        if record is not None:
            emitted.append(record)
    counters = model.counters()
    for index in range(PORTS):
        total = counters["ACCEPTED"][index] + counters["LATE"][index] + counters["ABSENT"][index]
        expect(total == sent[index], f"port {index}: counters cover every record")
    expect(sum(counters["LATE"]) > 0, "some records are late")
    expect(counters["MERGED"] == len(emitted), "MERGED counts the emitted records")
    for before, after in zip(emitted, emitted[1:]):
        if earlier(after[0], before[0]) or (after[0] == before[0] and after[1] < before[1]):
            failures.append("records leave in time and port order")
            break

    for idle_limit in (Config().idle_limit, 0):
        print(f"checking a step of master time back under traffic, IDLE_LIMIT {idle_limit}")
        config = Config(port_enable=0x000F, allowance=[4 * 69905] * PORTS, idle_limit=idle_limit)
        model = Aggregator(config)
        step_back = 20_000 * UNITS_PER_NS
        locals_ = [generator.getrandbits(64) for _ in range(4)]
        for index in range(4):
            model.sync(index, locals_[index], master)
        relock_cycles = {1200: 0, 1500: 1, 1800: 2, 2100: 3}
        sent = [0] * 4
        emitted = []
        relocked = False
        for cycle in range(30000):
            now = cycle + 8
            if cycle in relock_cycles:
                index = relock_cycles[cycle]
                model.sync(index, wrap64(locals_[index] + now * 69905), wrap64(master + now * 69905 - step_back))
                relocked = True
            for index in range(4):
                if (cycle + 7 * index) % 25 == 0:
                    model.capture(index, wrap64(locals_[index] + now * 69905), (index << 44) | sent[index])
                    sent[index] += 1
            record = model.step()
            if record is not None:
                emitted.append((cycle, record))
        counters = model.counters()
        for index in range(4):
            total = counters["ACCEPTED"][index] + counters["LATE"][index] + counters["ABSENT"][index]
            expect(total == sent[index], f"port {index}: counters cover every record across the step")
        expect(relocked and sum(counters["LATE"]) > 0, f"IDLE_LIMIT {idle_limit}: records of the new scale below the reference time are late")
        expect(sum(counters["ACCEPTED"]) == counters["MERGED"] + counters["OUTPUT_DROPPED"] + sum(len(p.leaf) for p in model.ports),
               "every accepted record is emitted, dropped at the output or still held")
        expect(any(cycle > 2100 + step_back // 69905 + 1000 for cycle, _ in emitted), "records leave again after the step")
        for (_, before), (_, after) in zip(emitted, emitted[1:]) if idle_limit else []:
            if earlier(after[0], before[0]):
                failures.append("records leave in time order across the step")
                break

    print("checking the output stage idle restart")
    stage = OutputStage()
    config = Config(idle_limit=10)
    stage.offer((100, 0, 0), config)
    expect(stage.offer((50, 0, 1), config) is None, "an earlier record is dropped")
    for _ in range(10):
        stage.offer(None, config)
    expect(stage.offer((wrap64(100 + (1 << 63) + 5), 0, 2), config) is not None, "order check restarts after the idle limit")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"model self-check: {'PASS' if not failures else 'FAIL'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Capture aggregator reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the testbench's vectors into FOLDER")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    passed = True
    if arguments.check or not arguments.write:
        passed = self_check(arguments.seed)
    if arguments.write:
        write_vectors(arguments.write, arguments.seed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
