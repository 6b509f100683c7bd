import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.combiner import Combiner  # noqa: E402
from model.fixed import to_signed, to_unsigned  # noqa: E402

BUILD = ROOT / "build" / "unit_a" / "combiner"
RTL = [ROOT / "rtl" / "clock_gate.sv", ROOT / "rtl" / "sram_256x128.sv", ROOT / "sim" / "fakeram_256x128.sv",
       ROOT / "rtl" / "eq_combiner.sv"]
BENCH = [ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv", Path(__file__).parent / "tb_eq_combiner.sv"]
LEAD_EDGE = 5
IN_EDGE = 7
OUT_LABEL = 7
NUM_MAX = (1 << 17) - 1
NUM_MIN = -(1 << 17)


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.rows = {}
        self.cycle = 8
        self.model = Combiner()
        self.expected = []
        self.bypasses = []
        self.context = (0, 0)
        self.context_until = {}

    def row(self, cycle):
        return self.rows.setdefault(cycle, {})

    def idle(self, cycles):
        self.cycle += cycles

    def reset(self):
        self.idle(12)
        for cycle in range(self.cycle, self.cycle + 3):
            self.row(cycle)["rst"] = 1
        self.cycle += 3
        self.model.reset()
        self.idle(4)

    def tag_error(self):
        self.cycle += 1
        self.row(self.cycle)["tag_error"] = 1
        self.model.tag_error()
        self.cycle += 1

    def slot(self, new_block, rv, symbols, slot_number, values, stop_after=None):
        self.idle(self.rng.randrange(10, 40))
        bypass = self.model.slot_start(new_block, rv)
        self.context = (new_block, rv)
        first = True
        count = 0
        for symbol in range(1, symbols + 1):
            for pair in range(96):
                if stop_after is not None and count == stop_after:
                    self.tag_error()
                    return
                self.cycle += 1 if self.rng.random() < 0.85 else self.rng.randrange(2, 5)
                if first:
                    self.row(self.cycle)["start"] = 1
                    if bypass:
                        self.bypasses.append(self.cycle + LEAD_EDGE)
                    first = False
                self.row(self.cycle)["context"] = self.context
                tag = (slot_number & 15) << 12 | symbol << 7 | pair
                lanes = [values(), values()]
                self.row(self.cycle + LEAD_EDGE).update(lead=1, lead_tag=tag)
                self.row(self.cycle + IN_EDGE).update(valid=1, tag=tag, lanes=lanes)
                sums = [self.model.combine(symbol, pair, lane, *lanes[lane]) for lane in range(2)]
                out_tag = tag | (bypass << 11)
                self.expected.append((self.cycle + OUT_LABEL, out_tag, sums))
                count += 1

    def write(self, path):
        last = max(self.rows) + 12
        context = (0, 0)
        with open(path, "w") as handle:
            for cycle in range(last):
                row = self.rows.get(cycle, {})
                context = row.get("context", context)
                rst = 1 if cycle < 4 else row.get("rst", 0)
                fields = [(rst, 1), (row.get("start", 0), 1), (context[0], 1), (context[1], 2),
                          (row.get("tag_error", 0), 1), (row.get("lead", 0), 1), (row.get("lead_tag", 0), 16),
                          (row.get("valid", 0), 1), (row.get("tag", 0), 16)]
                for lane in row.get("lanes", [(0, 0, 0), (0, 0, 0)]):
                    fields += [(lane[2], 16), (lane[1], 18), (lane[0], 18)]
                word = 0
                for value, width in fields:
                    word = (word << width) | to_unsigned(value, width)
                handle.write(f"{word:036x}\n")
        return last


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    schedule = Schedule(rng)

    def random_values():
        return (rng.randrange(NUM_MIN, NUM_MAX + 1), rng.randrange(NUM_MIN, NUM_MAX + 1), rng.randrange(1 << 16))

    def full_scale():
        level = rng.choice([NUM_MIN, NUM_MAX])
        return (level, -1 - level, 65535)

    # BLOCK WITH SHORT FIRST SLOT, RV CHANGES AND BYPASS
    schedule.slot(1, 0, 2, 0, random_values)
    schedule.slot(0, 0, 4, 2, random_values)
    schedule.slot(0, 2, 4, 4, random_values)
    schedule.slot(0, 0, 3, 6, random_values)

    # NEW BLOCK, THEN A TAG ERROR IN MID-SLOT
    schedule.slot(1, 1, 3, 8, random_values)
    schedule.slot(0, 1, 3, 10, random_values, stop_after=150)
    schedule.slot(0, 3, 2, 12, random_values)
    schedule.slot(0, 3, 2, 14, random_values)
    schedule.slot(0, 1, 2, 16, random_values)

    # TAG ERROR BETWEEN SLOTS, RESET IN MID-BLOCK
    schedule.tag_error()
    schedule.slot(0, 2, 1, 18, random_values)
    schedule.slot(0, 2, 2, 20, random_values)
    schedule.reset()
    schedule.slot(0, 0, 2, 22, random_values)
    schedule.slot(0, 0, 2, 24, random_values)

    # SEVENTEEN FULL-SCALE REPETITIONS
    for repetition in range(17):
        schedule.slot(1 if repetition == 0 else 0, 0, 1, 26 + 2 * repetition, full_scale)

    # LONG RANDOM BLOCK
    schedule.slot(1, 0, 12, 100, random_values)
    schedule.slot(0, 0, 12, 102, random_values)

    BUILD.mkdir(parents=True, exist_ok=True)
    rows = schedule.write(BUILD / "vectors.hex")

    # BUILD AND RUN
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-O2",
                    "--top-module", "tb_eq_combiner", "-Mdir", str(BUILD / "obj")]
                   + [str(path) for path in RTL + BENCH],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(BUILD / "obj" / "Vtb_eq_combiner"), f"+vectors={BUILD / 'vectors.hex'}",
                    f"+results={BUILD / 'results.txt'}", f"+rows={rows}"],
                   check=True, stdout=subprocess.DEVNULL)

    # COMPARE
    outputs = []
    bypasses = []
    for line in open(BUILD / "results.txt"):
        fields = line.split()
        if fields[0] == "bypass":
            bypasses.append(int(fields[1]))
            continue
        values = [int(field, 16) for field in fields[3:]]
        sums = [(to_signed(values[3 * lane], 22), to_signed(values[3 * lane + 1], 22), values[3 * lane + 2])
                for lane in range(2)]
        outputs.append((int(fields[1]), int(fields[2], 16), sums))
    errors = 0
    if len(outputs) != len(schedule.expected):
        print(f"count mismatch: {len(outputs)} outputs, {len(schedule.expected)} expected")
        errors += 1
    if bypasses != schedule.bypasses:
        print(f"bypass pulses {bypasses}, expected {schedule.bypasses}")
        errors += 1
    for want, got in zip(schedule.expected, outputs):
        if want != got:
            errors += 1
            if errors < 10:
                print(f"mismatch: want {want} got {got}")
    saturated = sum(1 for _, _, sums in schedule.expected if sums[0][2] == (1 << 20) - 1)
    print(f"combiner: {len(schedule.expected)} RE pairs, {saturated} saturated weights, "
          f"{len(bypasses)} bypass slots, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
