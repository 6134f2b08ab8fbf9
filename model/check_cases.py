import argparse
import re
import sys
from pathlib import Path

from art_model import (
    OFFCHIP_WINDOW, ONCHIP_LINES, STATUS_HIT, STATUS_NAMES, Memory, Region, bank_of,
    int_to_key, int_to_line, lookup,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SHAPES = {
    "config": (6, 8),
    "onchip": (ONCHIP_LINES, 64),
    "offchip": (OFFCHIP_WINDOW, 64),
    "count": (1, 8),
}


class CaseError(Exception):
    pass


def read_hex(folder, stem, digits, count=None):
    path = folder / (stem + ".hex")
    if not path.is_file():
        raise CaseError("%s is missing" % path.name)
    lines = path.read_text().splitlines()
    if count is not None and len(lines) != count:
        raise CaseError("%s has %d lines, not %d" % (path.name, len(lines), count))
    for number, text in enumerate(lines, 1):
        if not re.fullmatch("[0-9a-fA-F]{%d}" % digits, text):
            raise CaseError("%s line %d is not %d hex digits: %r" % (path.name, number, digits, text))
    return [int(text, 16) for text in lines]


def check_case(folder):
    images = {stem: read_hex(folder, stem, digits, count) for stem, (count, digits) in SHAPES.items()}
    total = images["count"][0]
    requests = read_hex(folder, "lookups", 34, total)
    expected = read_hex(folder, "expect", 12, total)

    root, onchip_base, offchip_low, offchip_high, axi_high, lane_enable = images["config"]
    region = Region(onchip_base, offchip_low, offchip_high, axi_high)
    if (region.onchip_base, region.offchip_low, region.offchip_high, region.axi_high) != (
            onchip_base, offchip_low, offchip_high, axi_high):
        raise CaseError("config.hex holds a region value wider than its register")
    if lane_enable == 0:
        raise CaseError("config.hex enables no lane")
    memory = Memory(region)
    memory.onchip = [int_to_line(value) for value in images["onchip"]]
    memory.offchip = [int_to_line(value) for value in images["offchip"]]

    errors = []
    results = []
    for index, (request, expect) in enumerate(zip(requests, expected)):
        tag = request >> 128
        key = int_to_key(request & ((1 << 128) - 1))
        result = lookup(memory, root, key)
        results.append(result)
        if tag != index % 256:
            errors.append("lookup %d has tag %#x, not %#x" % (index, tag, index % 256))
        if expect >> 40:
            errors.append("lookup %d expects a nonzero top byte" % index)
        status = (expect >> 38) & 3
        value = expect & ((1 << 38) - 1)
        if (status, value) != (result.status, result.value):
            errors.append("lookup %d key %s expects %s %#x, model gives %s %#x" % (
                index, key.hex(), STATUS_NAMES[status], value, STATUS_NAMES[result.status], result.value))

    # what the bench's figures rely on
    if folder.name == "workload":
        if total < 1200 or len({request & ((1 << 128) - 1) for request in requests}) < 256:
            errors.append("workload needs 1200 lookups over at least 256 keys")
        for index, result in enumerate(results):
            if result.status != STATUS_HIT or [bank_of(line) for line in result.lines] != [0, 1, 2, 3, 4]:
                errors.append("workload lookup %d reads banks %s" % (index, [bank_of(line) for line in result.lines]))
    bank = re.fullmatch(r"bank(\d)", folder.name)
    if bank:
        for index, result in enumerate(results):
            if result.status != STATUS_HIT or [bank_of(line) for line in result.lines] != [int(bank.group(1))]:
                errors.append("%s lookup %d is not a one-line hit in its bank" % (folder.name, index))
    return total, errors


def main():
    parser = argparse.ArgumentParser(description="Check the test case files against the model.")
    parser.add_argument("cases", nargs="?", type=Path, default=CASES, help="folder of the cases")
    arguments = parser.parse_args()

    folders = sorted(path for path in arguments.cases.iterdir() if path.is_dir())
    if not folders:
        print("no cases in %s" % arguments.cases)
        return 1
    failed = 0
    for folder in folders:
        try:
            total, errors = check_case(folder)
        except CaseError as error:
            total, errors = 0, [str(error)]
        for error in errors[:10]:
            print("%s: %s" % (folder.name, error))
        if len(errors) > 10:
            print("%s: %d more errors" % (folder.name, len(errors) - 10))
        print("%-14s %5d lookups  %s" % (folder.name, total, "FAIL" if errors else "ok"))
        failed += bool(errors)
    print("%d of %d cases failed" % (failed, len(folders)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
