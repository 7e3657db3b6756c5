import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
STRAPS = ROOT / "tests" / "cases" / "floorplan_straps"
SHORT_ROW = "ROW ROW_6_2 asap7sc7p5t 8640 3780 N DO 60 "
WIDE_ROW = "ROW ROW_6_2 asap7sc7p5t 7560 3780 N DO 80 "


def run_check(layout, settings, pending=None):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", str(layout), "--floorplan", str(layout),
               "--settings", str(settings), "--pins", "flow/west_pins.txt"]
    if pending is not None:
        command += ["--pending", str(pending)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=os.environ)


def item_line(output, item):
    lines = [line for line in output.splitlines() if line[5:].startswith(f"{item}:")]
    assert len(lines) == 1, output
    return lines[0]


def edited_layout(directory, *edits):
    text = (STRAPS / "placed.def").read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    path = Path(directory) / "placed.def"
    path.write_text(text)
    return path


def pending_file(directory, rows):
    path = Path(directory) / "pending"
    path.write_text("".join(f"{row}\n" for row in rows))
    return path


def test_bad_floorplan_fails_each_rule():
    result = run_check(CASE / "placed.def", CASE / "settings.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    for item in ("utilization", "macro orientation", "macro grid", "macro overlap", "row keep-out", "cell keep-out",
                 "row straps", "west pins on the west edge", "pin layers", "routing layers signal_layers",
                 "scan chain count", "scan chains per clock"):
        assert f"FAIL {item}:" in result.stdout, item
    assert "no SPECIALNETS section" in item_line(result.stdout, "row straps")
    assert "1 spare cells left out" in item_line(result.stdout, "utilization")
    assert "1 of them spare" in item_line(result.stdout, "utilization with spare cells")


def test_row_segment_between_straps_fails():
    result = run_check(STRAPS / "placed.def", ROOT / "flow" / "settings.tcl")
    line = item_line(result.stdout, "row straps")
    assert line.startswith("FAIL row straps: 1 of 10 row segments: ROW_6_2 (8.640, 3.780) to (11.880, 4.050) "
                           "without VDD or VSS"), line
    assert result.returncode == 1


def test_widened_segment_passes_straps():
    with tempfile.TemporaryDirectory() as directory:
        layout = edited_layout(directory, (SHORT_ROW, WIDE_ROW))
        result = run_check(layout, ROOT / "flow" / "settings.tcl")
    assert item_line(result.stdout, "row straps").startswith("PASS row straps: 10 row segments"), result.stdout


def test_segment_reaching_one_strap_fails():
    with tempfile.TemporaryDirectory() as directory:
        layout = edited_layout(directory, (SHORT_ROW, "ROW ROW_6_2 asap7sc7p5t 7938 3780 N DO 73 "))
        result = run_check(layout, ROOT / "flow" / "settings.tcl")
    line = item_line(result.stdout, "row straps")
    assert line.startswith("FAIL row straps: 1 of 10 row segments: ROW_6_2 (7.938, 3.780) to (11.880, 4.050) "
                           "without VSS (key"), line


def test_strap_short_of_the_rail_fails():
    with tempfile.TemporaryDirectory() as directory:
        layout = edited_layout(directory, (SHORT_ROW, WIDE_ROW),
                               ("( 18852 2407 ) ( * 4073 )", "( 18852 2407 ) ( * 3533 )"))
        result = run_check(layout, ROOT / "flow" / "settings.tcl")
    line = item_line(result.stdout, "row straps")
    assert line.startswith("FAIL row straps: 1 of 10 row segments: ROW_6_3 (14.040, 3.780) to (19.440, 4.050) "
                           "without VDD (key"), line


def test_missing_or_unread_straps_fail():
    with tempfile.TemporaryDirectory() as directory:
        text = (STRAPS / "placed.def").read_text()
        layout = Path(directory) / "placed.def"
        layout.write_text(re.sub(r"\n +NEW M5 120 \+ SHAPE STRIPE \( \d+ 2137 \).*", "", text))
        no_vss = run_check(layout, ROOT / "flow" / "settings.tcl")
        layout.write_text(text.replace("( 13260 2137 )", "( 13260 21x37 )"))
        unread = run_check(layout, ROOT / "flow" / "settings.tcl")
    assert item_line(no_vss.stdout, "row straps").startswith("FAIL row straps: no M5 stripe of VSS"), no_vss.stdout
    assert "SPECIALNETS not read" in item_line(unread.stdout, "row straps"), unread.stdout
    assert unread.returncode == 1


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
    tests = [test_bad_floorplan_fails_each_rule, test_row_segment_between_straps_fails,
             test_widened_segment_passes_straps, test_segment_reaching_one_strap_fails,
             test_strap_short_of_the_rail_fails, test_missing_or_unread_straps_fail,
             test_project_settings_pass_the_layer_rules, test_pending_row_opens_only_its_own_item,
             test_every_failure_pending_gives_open]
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
