import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def run_check(layout, settings):
    return subprocess.run(
        [sys.executable, "scripts/check_floorplan.py", "--def", str(layout), "--floorplan", str(layout),
         "--settings", str(settings), "--pins", "flow/west_pins.txt"],
        cwd=ROOT, capture_output=True, text=True, env=os.environ)


def test_bad_floorplan_fails_each_rule():
    result = run_check(CASE / "placed.def", CASE / "settings.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    for item in ("utilization", "macro orientation", "macro edge spacing", "row keep-out", "cell keep-out",
                 "west pins on the west edge", "pin layers", "routing layers signal_layers",
                 "scan chain count", "scan chains per clock"):
        assert f"FAIL {item}:" in result.stdout, item


def test_project_settings_pass_the_layer_rules():
    result = run_check(CASE / "placed.def", ROOT / "flow" / "settings.tcl")
    assert "PASS routing layers signal_layers:" in result.stdout
    assert "PASS utilization target:" in result.stdout


if __name__ == "__main__":
    tests = [test_bad_floorplan_fails_each_rule, test_project_settings_pass_the_layer_rules]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
