import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def run_check(layout, settings, pending=None):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", str(layout), "--floorplan", str(layout),
               "--settings", str(settings), "--pins", "flow/west_pins.txt"]
    if pending is not None:
        command += ["--pending", str(pending)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=os.environ)


def pending_file(directory, rows):
    path = Path(directory) / "pending"
    path.write_text("".join(f"{row}\n" for row in rows))
    return path


def test_bad_floorplan_fails_each_rule():
    result = run_check(CASE / "placed.def", CASE / "settings.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    for item in ("utilization", "macro orientation", "macro grid", "macro edge spacing", "row keep-out", "cell keep-out",
                 "west pins on the west edge", "pin layers", "routing layers signal_layers",
                 "scan chain count", "scan chains per clock"):
        assert f"FAIL {item}:" in result.stdout, item


def test_project_settings_pass_the_layer_rules():
    result = run_check(CASE / "placed.def", ROOT / "flow" / "settings.tcl")
    assert "PASS routing layers signal_layers:" in result.stdout
    assert "PASS utilization target:" in result.stdout


def test_pending_row_opens_only_its_own_item():
    with tempfile.TemporaryDirectory() as directory:
        rows = ["floorplan_utilization  the macros' spacing rules set the core",
                "sylhet_bpu:floorplan_row_keep_out  a signoff key, which the check ignores"]
        result = run_check(CASE / "placed.def", CASE / "settings.tcl", pending_file(directory, rows))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "OPEN utilization:" in result.stdout, result.stdout
    assert "% of the core less macros" in result.stdout
    assert "FAIL row keep-out:" in result.stdout
    assert "FAIL macro orientation:" in result.stdout


def test_every_failure_pending_gives_open():
    with tempfile.TemporaryDirectory() as directory:
        first = run_check(CASE / "placed.def", CASE / "settings.tcl")
        keys = re.findall(r"^FAIL .*\(key (\S+)\)$", first.stdout, re.M)
        assert keys, first.stdout
        result = run_check(CASE / "placed.def", CASE / "settings.tcl", pending_file(directory, keys))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL " not in result.stdout
    assert result.stdout.strip().splitlines()[-1].startswith("OPEN:"), result.stdout


if __name__ == "__main__":
    tests = [test_bad_floorplan_fails_each_rule, test_project_settings_pass_the_layer_rules,
             test_pending_row_opens_only_its_own_item, test_every_failure_pending_gives_open]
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
