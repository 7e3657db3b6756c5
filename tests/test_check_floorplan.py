import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
STRAPS = ROOT / "tests" / "cases" / "floorplan_straps"
NORTH = ROOT / "tests" / "cases" / "north_layout"
SHORT_ROW = "ROW ROW_6_2 asap7sc7p5t 8640 3780 N DO 60 "
WIDE_ROW = "ROW ROW_6_2 asap7sc7p5t 7560 3780 N DO 80 "


# A grade's settings would replace those that the cases are written for.
ENVIRONMENT = {name: value for name, value in os.environ.items() if name != "GRADE"}


def run_check(layout, settings, pending=None, pins="flow/west_pins.txt"):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", str(layout), "--floorplan", str(layout),
               "--settings", str(settings), "--pins", str(pins)]
    if pending is not None:
        command += ["--pending", str(pending)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=ENVIRONMENT)


def run_order(layout, pins=NORTH / "pins.txt", *options):
    command = [sys.executable, "scripts/compare_pins.py", "order", "--edge", "north", "--layer", "M5",
               "--pins", str(pins), *options, str(layout)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=ENVIRONMENT)


def item_line(output, item):
    lines = [line for line in output.splitlines() if line[5:].startswith(f"{item}:")]
    assert len(lines) == 1, output
    return lines[0]


def edited_layout(directory, *edits, source=STRAPS):
    text = (source / "placed.def").read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    path = Path(directory) / "placed.def"
    path.write_text(text)
    return path


def north_check(*edits, settings=NORTH / "settings.tcl", pins=NORTH / "pins.txt"):
    """The floorplan check and the north pin check of the north case with its text edited."""
    with tempfile.TemporaryDirectory() as directory:
        layout = edited_layout(directory, *edits, source=NORTH)
        return run_check(layout, settings, pins=pins), run_order(layout, pins)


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


# NORTH EDGE
NORTH_ITEMS = ("north pin list", "north pins on the north edge", "north pin layer", "north pin order",
               "north pins clear of the straps")


def test_north_case_passes_the_pin_items():
    floorplan, order = north_check()
    for item in NORTH_ITEMS + ("other pins on the south edge", "core outline"):
        assert item_line(floorplan.stdout, item).startswith(f"PASS {item}:"), floorplan.stdout
    assert "west pin" not in floorplan.stdout
    assert order.returncode == 0, order.stdout + order.stderr
    assert "FAIL" not in order.stdout


def test_north_pins_swapped_fail_the_order():
    floorplan, order = north_check(("FIXED ( 7452 8520 )", "FIXED ( 8220 8520 )"),
                                   ("FIXED ( 8220 8520 ) N ;\n    - rsp", "FIXED ( 7452 8520 ) N ;\n    - rsp"))
    expected = "FAIL north pin order: 1 out of order: req_pc[0] at 7.452 um after req_pc[1] at 8.220 um"
    assert item_line(floorplan.stdout, "north pin order").startswith(expected), floorplan.stdout
    assert item_line(order.stdout, "north pin order").startswith(expected), order.stdout
    assert floorplan.returncode == 1 and order.returncode == 1
    assert item_line(order.stdout, "north pin layer").startswith("PASS")


def test_north_pin_on_m3_fails_the_layer():
    floorplan, order = north_check(("LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 8940",
                                    "LAYER M3 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 8940"))
    expected = "FAIL north pin layer: 1 not on M5: ['rsp_taken M3']"
    assert item_line(floorplan.stdout, "north pin layer").startswith(expected), floorplan.stdout
    assert item_line(order.stdout, "north pin layer").startswith(expected), order.stdout
    assert order.returncode == 1


def test_north_pin_on_a_strap_fails():
    floorplan, order = north_check(("FIXED ( 8220 8520 )", "FIXED ( 7860 8520 )"))
    expected = ("FAIL north pins clear of the straps: 1 of 4 pins: req_pc[0] at 7.860 um, -0.060 um from the pair "
                "at 7.800 to 8.112 um")
    assert item_line(floorplan.stdout, "north pins clear of the straps").startswith(expected), floorplan.stdout
    assert item_line(order.stdout, "north pins clear of the straps").startswith(expected), order.stdout
    assert item_line(order.stdout, "north pin order").startswith("PASS")
    assert order.returncode == 1


def test_north_pin_inside_the_clearance_fails():
    with tempfile.TemporaryDirectory() as directory:
        layout = edited_layout(directory, ("FIXED ( 8220 8520 )", "FIXED ( 8172 8520 )"), source=NORTH)
        floorplan = run_check(layout, NORTH / "settings.tcl", pins=NORTH / "pins.txt")
        touching = run_order(layout)
        clear = run_order(layout, NORTH / "pins.txt", "--clearance", "0.072")
    assert item_line(floorplan.stdout, "north pins clear of the straps").startswith(
        "FAIL north pins clear of the straps: 1 of 4 pins: req_pc[0] at 8.172 um, 0.060 um"), floorplan.stdout
    assert touching.returncode == 0, touching.stdout
    assert clear.returncode == 1 and "FAIL north pins clear of the straps:" in clear.stdout, clear.stdout


def test_north_pin_below_the_edge_fails():
    floorplan, order = north_check(("FIXED ( 6732 8520 )", "FIXED ( 6732 8280 )"))
    assert item_line(floorplan.stdout, "north pins on the north edge").startswith(
        "FAIL north pins on the north edge: 0 missing, 0 without a shape [], 1 elsewhere ['req_valid top 8.400']")
    assert item_line(order.stdout, "north pins on the north edge").startswith("FAIL"), order.stdout


def test_unlisted_core_port_fails_the_list():
    with tempfile.TemporaryDirectory() as directory:
        pins = Path(directory) / "pins.txt"
        pins.write_text("req_valid\nreq_pc[1]\nreq_pc[0]\n")
        floorplan, order = north_check(pins=pins)
    assert item_line(floorplan.stdout, "north pin list").startswith("FAIL north pin list: missing ['rsp_taken']")
    assert item_line(order.stdout, "north pin list").startswith("FAIL"), order.stdout
    assert order.returncode == 1


def test_north_straps_unread_fail():
    floorplan, order = north_check(("( 7860 2137 )", "( 7860 21x37 )"))
    assert "SPECIALNETS not read" in item_line(floorplan.stdout, "north pins clear of the straps"), floorplan.stdout
    assert "SPECIALNETS not read" in item_line(order.stdout, "north pins clear of the straps"), order.stdout
    assert order.returncode == 1


def test_north_straps_short_of_the_top_row_fail():
    floorplan, order = north_check(*[(f"( {x} 2137 ) ( * 6503 )", f"( {x} 2137 ) ( * 4073 )")
                                     for first in (2460, 2652) for x in range(first, 21600, 5400)])
    assert item_line(floorplan.stdout, "north pins clear of the straps").startswith(
        "FAIL north pins clear of the straps: no M5 stripe of VDD or VSS reaches the top row"), floorplan.stdout
    assert item_line(order.stdout, "north pins clear of the straps").startswith("FAIL"), order.stdout


def test_core_outline_a_row_off_fails():
    with tempfile.TemporaryDirectory() as directory:
        settings = Path(directory) / "settings.tcl"
        settings.write_text(f"source {{{NORTH / 'settings.tcl'}}}\n"
                            + (ROOT / "tests" / "cases" / "north_outline" / "edit.tcl").read_text())
        result = run_check(NORTH / "placed.def", settings, pins=NORTH / "pins.txt")
    assert item_line(result.stdout, "core outline").startswith(
        "FAIL core outline: core 17.280 x 4.320 um, settings 17.280 x 4.590 um"), result.stdout


def test_rows_short_of_a_core_edge_fail_the_outline():
    top = "ROW ROW_15_1 asap7sc7p5t 2160 6210 FS DO 320 BY 1 STEP 54 0 ;\n"
    bottom = "ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;\n"
    north_short, _ = north_check((top, ""))
    south_short, _ = north_check((bottom, ""))
    assert item_line(north_short.stdout, "core outline").startswith(
        "FAIL core outline: rows end at 6.210 um on the north, the core at 6.480 um"), north_short.stdout
    assert item_line(south_short.stdout, "core outline").startswith("PASS core outline:"), south_short.stdout


def test_unparsed_outline_fails():
    with tempfile.TemporaryDirectory() as directory:
        settings = Path(directory) / "settings.tcl"
        settings.write_text(f"source {{{NORTH / 'settings.tcl'}}}\nset core_outline {{17.280}}\n")
        result = run_check(NORTH / "placed.def", settings, pins=NORTH / "pins.txt")
    assert item_line(result.stdout, "core outline").startswith(
        "FAIL core outline: core_outline {17.280} is not a width and a height"), result.stdout


def test_base_settings_keep_the_west_items():
    result = run_check(NORTH / "placed.def", ROOT / "flow" / "settings.tcl")
    assert "FAIL west pins on the west edge:" in result.stdout, result.stdout
    assert "north pin" not in result.stdout and "core outline" not in result.stdout


if __name__ == "__main__":
    tests = [test_bad_floorplan_fails_each_rule, test_row_segment_between_straps_fails,
             test_widened_segment_passes_straps, test_segment_reaching_one_strap_fails,
             test_strap_short_of_the_rail_fails, test_missing_or_unread_straps_fail,
             test_project_settings_pass_the_layer_rules, test_pending_row_opens_only_its_own_item,
             test_every_failure_pending_gives_open, test_north_case_passes_the_pin_items,
             test_north_pins_swapped_fail_the_order, test_north_pin_on_m3_fails_the_layer, test_north_pin_on_a_strap_fails,
             test_north_pin_inside_the_clearance_fails, test_north_pin_below_the_edge_fails,
             test_unlisted_core_port_fails_the_list, test_north_straps_unread_fail, test_north_straps_short_of_the_top_row_fail,
             test_core_outline_a_row_off_fails, test_rows_short_of_a_core_edge_fail_the_outline, test_unparsed_outline_fails,
             test_base_settings_keep_the_west_items]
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
