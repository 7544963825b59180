import copy
import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PAIRS = [
    ("design.json", "designs/almonte_emt_943.json"),
    ("designs/emt_bank.json", "designs/emt_bank_943.json"),
]


def at_943(base):
    variant = copy.deepcopy(base)
    for clock in variant["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = 0.943
            clock["target_ns"] = 0.943
    variant["bench"]["plusargs"] = [args + " +period_ns=0.943" for args in variant["bench"]["plusargs"]]
    return variant


@pytest.mark.parametrize("base_path, variant_path", PAIRS)
def test_eco_design_differs_only_in_period(base_path, variant_path):
    base = json.loads((ROOT / base_path).read_text())
    variant = json.loads((ROOT / variant_path).read_text())
    assert variant == at_943(base)


def test_eco_design_check_fails_on_a_drift():
    base = json.loads((ROOT / "design.json").read_text())
    drifted = at_943(base)
    drifted["files"] = drifted["files"][:-1]
    assert drifted != at_943(base)
