"""Hand-worked cases for the reference model."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import glu_model as model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def window(fields):
    return model.Window(
        base_line=number(fields["base_line"]),
        limit=number(fields["limit"]),
        node_base=number(fields["node_base"]),
        node_log2=number(fields["node_log2"]),
        block_log2=number(fields["block_log2"]),
        enable=fields["enable"],
    )


def gather(fields):
    beats = [model.Beat(beat["window"], [number(index) for index in beat["indices"]]) for beat in fields["beats"]]
    return model.Gather(fields["slot"], beats)


def by_bank(fields):
    return {int(bank): [(number(node), number(line)) for node, line in lines] for bank, lines in fields.items()}


# Case kinds

def check_translate(case):
    windows = [window(case["window"])]
    if "also" in case:
        windows.append(window(case["also"]))
    for current in windows:
        for item in case["indices"]:
            result = model.translate(number(item["index"]), current)
            if item.get("error"):
                assert result.error, item
                continue
            expected = model.Translation(False, number(item["node"]), number(item["line"]), number(item["word"]), item["bank"])
            assert result == expected, item


def check_bank_mapping(case):
    for item in case["lines"]:
        assert model.bank_of(number(item["node"]), number(item["line"])) == item["bank"], item


def check_bank(case):
    bank = model.MergeBank(case["entries"])
    for step in case["steps"]:
        if "lookup" in step:
            ports = [(number(key), waiter) for key, waiter in step["lookup"]]
            expected = [(kind, entry) for kind, entry in step["expect"]]
            assert bank.lookup(ports) == expected, step
        elif "fill" in step:
            assert bank.fill(step["fill"]) == step["accepted"], step
        elif "drain" in step:
            assert bank.drain(step["drain"]) == step["waiters"], step
        else:
            raise AssertionError(f"unknown step {step}")
    assert bank.requests == case["requests"]
    counts = {str(number): len(entry.waiters) for number, entry in enumerate(bank.entries) if entry.state != model.FREE}
    assert counts == case["waiters"]


def check_request_bounds(case):
    for item in case["cases"]:
        bounds = model.request_bounds(item["lookups"], item["entries"])
        assert bounds == (item["fewest"], item["most"]), item


def check_gather_requests(case):
    windows = [window(fields) for fields in case["windows"]]
    gathers = [gather(fields) for fields in case["gathers"]]
    assert model.gather_requests(gathers, windows) == by_bank(case["by_bank"])
    masks = [model.error_masks(item, windows) for item in gathers]
    assert masks == case["error_masks"]


def check_vector(case):
    windows = [window(fields) for fields in case["windows"]]
    item = gather(case["gather"])
    lines = {(number(entry["node"]), number(entry["line"])): [number(word) for word in entry["words"]] for entry in case["lines"]}
    beats = model.vector(item, windows, lines)
    assert len(beats) == len(case["beats"])
    for (words, mask), expected in zip(beats, case["beats"]):
        assert words == [number(word) for word in expected["words"]], expected
        assert mask == number(expected["error"]), expected
        if "data" in expected:
            assert model.pack_words(words) == number(expected["data"]), expected
    assert model.gather_requests([item], windows) == by_bank(case["by_bank"])


def check_registers(case):
    registers = model.Registers()
    for step in case["steps"]:
        if "read" in step:
            result = registers.read(number(step["read"]))
            assert result == (number(step["data"]), step["error"]), step
        elif "write" in step:
            assert registers.write(number(step["write"]), number(step["data"])) == step["error"], step
        elif "stray" in step:
            registers.stray(step["stray"])
        elif "active" in step:
            assert registers.active[step["active"]] == window(step["window"]), step
        else:
            raise AssertionError(f"unknown step {step}")


CHECKS = {
    "translate": check_translate,
    "bank_mapping": check_bank_mapping,
    "bank": check_bank,
    "request_bounds": check_request_bounds,
    "gather_requests": check_gather_requests,
    "vector": check_vector,
    "registers": check_registers,
}


def test_cases_present():
    kinds = {json.loads(path.read_text())["kind"] for path in CASES}
    assert kinds == set(CHECKS), f"case kinds {sorted(kinds)}"


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    assert case["kind"] in CHECKS, f"unknown kind {case['kind']}"
    CHECKS[case["kind"]](case)


def test_full_threshold_keeps_two_hits_in_capacity():
    # Every pairing of hits on one line must stay within 2W + 1 waiters.
    for entries in (24, 32, 64):
        for singles in range(0, 4):
            bank = model.MergeBank(entries)
            waiter = 0
            for _ in range(singles):
                bank.lookup([(1, waiter)])
                waiter += 1
            for _ in range(40):
                bank.lookup([(1, waiter), (1, waiter + 1)])
                waiter += 2
            assert all(len(entry.waiters) <= bank.capacity for entry in bank.entries)
