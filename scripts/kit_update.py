#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import multiprocessing
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_NAME = re.compile(r"^asap7sc7p5t_([A-Z]+)_(LVT|RVT|SLVT)_([A-Z]+)_nldm_(\w+)\.lib(\.gz)?$")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
HEAD = re.compile(r"(\w+)\s*\(\s*([^()]*?)\s*\)\s*$")
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell\s*:", re.M)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";\n]*?)\"?\s*;?\s*$", re.M)


def read_settings():
    names = ["platform_dir", "logic_vts", "kit_dir", "banned_patterns", "banned_sequential_vts",
             "capacitance_layers", "capacitance_scale"]
    script = "source flow/settings.tcl\nsource flow/eco_settings.tcl\n"
    script += "".join(f"puts [list {name} ${name}]\n" for name in names)
    script += "".join(f"puts [list lib_files_{corner} [lib_files {corner}]]\n" for corner in CORNERS)
    # The installed kit's names, whatever grade the caller builds.
    environment = {name: value for name, value in os.environ.items() if name != "GRADE"}
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split()
    return values


# LIBERTY GROUPS
def groups(text, start, end):
    """Groups directly inside text[start:end], as (kind, name, head start, body start, end)."""
    depth = 0
    previous = start
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token == "{":
            if depth == 0:
                opened = match.start()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                head = HEAD.search(text, previous, opened)
                if head is None:
                    raise ValueError(f"group without a head at offset {opened}")
                yield head.group(1), head.group(2).strip('"'), head.start(), opened + 1, match.end()
                previous = match.end()
            elif depth < 0:
                raise ValueError(f"unbalanced brace at offset {match.start()}")


def own_attributes(text, start, end):
    """Attributes of a group itself, with its inner groups cut out."""
    pieces = []
    for _, _, head, _, close in groups(text, start, end):
        pieces.append(text[start:head])
        start = close
    pieces.append(text[start:end])
    return dict(ATTRIBUTE.findall("".join(pieces)))


def library_span(text):
    spans = [(kind, body, close) for kind, _, _, body, close in groups(text, 0, len(text))]
    if len(spans) != 1 or spans[0][0] != "library":
        raise ValueError("expected one library group")
    return spans[0][1], spans[0][2] - 1


def cells(text):
    body, close = library_span(text)
    for kind, name, head, start, end in groups(text, body, close):
        if kind == "cell":
            yield name, head, start, end


def signature(text, start, end):
    """What a replacement must match: pin names, directions and functions, and the storage groups."""
    pins = []
    storage = []
    for kind, name, _, body, close in groups(text, start, end - 1):
        if kind in ("pin", "bus"):
            attributes = own_attributes(text, body, close - 1)
            function = re.sub(r"\s+", "", attributes.get("function", ""))
            pins.append((name, attributes.get("direction", ""), function))
        elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
            storage.append((kind, name, re.sub(r"\s+", "", text[body:close - 1])))
    gating = own_attributes(text, start, end - 1).get("clock_gating_integrated_cell", "")
    return tuple(sorted(pins)), tuple(sorted(storage)), gating


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    # A fixed time in the gzip header keeps the manifest, and so the ECO's stamp, unchanged on a rebuild.
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", compresslevel=6, mtime=0) as handle:
            handle.write(text.encode())
    else:
        path.write_text(text)


def is_banned(name, cell_text, vt, settings):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["banned_patterns"]):
        return True
    return vt in settings["banned_sequential_vts"] and SEQUENTIAL.search(cell_text) is not None


# ONE LIBRARY
def update_library(job, settings):
    source, target, vt, with_signatures = job
    text = read_text(source)
    kept = []
    banned = []
    found = {}
    position = 0
    pieces = []
    removed = []
    header = None
    for name, head, start, end in cells(text):
        cell_text = text[start:end]
        line_start = text.rfind("\n", 0, head) + 1
        if header is None:
            header = text[:line_start]
        if with_signatures:
            area = float(own_attributes(text, start, end - 1).get("area", "0"))
            found[name] = {"vt": vt, "area": area, "signature": signature(text, start, end)}
        if vt is not None and is_banned(name, cell_text, vt, settings):
            banned.append(name)
            pieces.append(text[position:line_start])
            position = end + 1 if text[end:end + 1] == "\n" else end
            removed.append(text[line_start:position])
        else:
            kept.append(name)
    pieces.append(text[position:])
    updated = "".join(pieces)

    # BANNED CELLS APART
    # The removed cells go into a library of their own, so that a layout from before the update can
    # still be read. Its name differs from the source's, so both can be loaded.
    if removed:
        renamed = re.sub(r"^(\s*library\s*\(\s*)([^)\s]+)", r"\1\2_banned", header, count=1, flags=re.M)
        banned_text = renamed + "".join(removed) + "}\n"
        if [name for name, _, _, _ in cells(banned_text)] != banned:
            raise RuntimeError(f"{target.name}: the banned cells did not read back")
        banned_dir = target.parent.parent / "banned_lib"
        banned_dir.mkdir(exist_ok=True)
        write_text(banned_dir / target.name, banned_text)

    # Read the copy back, so a cut in the wrong place shows here.
    left = [name for name, _, _, _ in cells(updated)]
    if left != kept:
        raise RuntimeError(f"{target.name}: {len(left)} cells read back, {len(kept)} expected")
    write_text(target, updated)
    return source.name, len(kept) + len(banned), banned, len(left), found


# EXTRACTION RULES
def scale_rules(source, target, layers, scale):
    """Scales the coupling and fringe columns of every capacitance table of the given metals."""
    metals = {int(layer[1:]) for layer in layers}
    scaled = {}
    metal = None
    capacitance = False
    lines = []
    for line in source.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal = int(words[1])
            capacitance = words[2] != "RESOVER"
        elif len(words) == 4 and metal in metals and capacitance and not words[0].isalpha():
            distance, coupling, fringe, resistance = words
            line = " ".join([distance, f"{float(coupling) * scale:.6g}", f"{float(fringe) * scale:.6g}", resistance])
            scaled[metal] = scaled.get(metal, 0) + 1
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return scaled


def scale_layer_rc(source, target, layers, scale):
    scaled = []
    lines = []
    pattern = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$")
    for line in source.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(2) in layers:
            value = float(match.group(3)) * scale
            line = f"{match.group(1)}{value:.6g}{match.group(4)}"
            scaled.append(match.group(2))
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return scaled


# REPLACEMENTS
def drive(name):
    """Drive strength from a cell name, 0.33 for xp33 and 1.5 for x1p5."""
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?f?_ASAP7", name)
    if not match:
        return 0.0
    weak, whole, fraction = match.groups()
    return float(f"0.{whole}") if weak else float(f"{whole}.{fraction or 0}")


def replacements(banned, found, vt_order):
    """Allowed cells of the same signature for each banned cell: same Vt first, then the smallest
    area, which keeps the footprint where a twin of that width exists, then the weakest drive."""
    table = {}
    for name in sorted(banned):
        want = found[name]
        candidates = [(other, data) for other, data in found.items()
                      if other not in banned and data["signature"] == want["signature"]]
        candidates.sort(key=lambda item: (item[1]["vt"] != want["vt"], vt_order.index(item[1]["vt"]),
                                          item[1]["area"], drive(item[0]), item[0]))
        table[name] = [other for other, _ in candidates]
    return table


def library_jobs(settings, kit):
    """Every Liberty that the flow or sign-off reads: each family the flow names at every Vt it uses."""
    platform = Path(settings["platform_dir"][0]) / "lib" / "NLDM"
    jobs = []
    for corner in CORNERS:
        names = {Path(path).name for path in settings[f"lib_files_{corner}"]}
        families = {}
        others = set()
        for name in names:
            match = LIBRARY_NAME.match(name)
            if match:
                families[match.group(1)] = (match.group(4), match.group(5) or "")
            else:
                others.add(name)
        for family, (date, suffix) in sorted(families.items()):
            for vt in settings["logic_vts"]:
                name = f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_{corner}_nldm_{date}.lib{suffix}"
                jobs.append((platform / name, kit / "lib" / name, vt, corner == "SS"))
        for name in sorted(others):
            jobs.append((platform / name, kit / "lib" / name, None, False))
    return sorted(set(jobs), key=lambda job: job[1].name)


def main():
    parser = argparse.ArgumentParser(description="Kit with banned cells removed and M1 to M5 capacitance raised")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    settings = read_settings()
    settings["capacitance_scale"] = float(settings["capacitance_scale"][0])
    kit = Path(settings["kit_dir"][0])
    (kit / "lib").mkdir(parents=True, exist_ok=True)
    platform = Path(settings["platform_dir"][0])
    scale = settings["capacitance_scale"]
    layers = settings["capacitance_layers"]

    jobs = library_jobs(settings, kit)
    missing = [str(job[0]) for job in jobs if not job[0].exists()]
    if missing:
        print(f"ERROR missing Liberty: {missing}")
        return 1
    with multiprocessing.Pool(min(args.threads, len(jobs))) as pool:
        results = pool.starmap(update_library, [(job, settings) for job in jobs])

    # CELL COUNTS
    report = []
    banned = set()
    found = {}
    for name, before, removed, after, signatures in results:
        banned.update(removed)
        found.update(signatures)
        report.append(f"{name:50s} {before:4d} cells, {len(removed):3d} removed, {after:4d} left")
        if after != before - len(removed):
            print(f"ERROR {name}: {before} - {len(removed)} != {after}")
            return 1

    table = replacements(banned, found, settings["logic_vts"])
    (kit / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    (kit / "replacements.txt").write_text("".join(f"{name} {' '.join(table[name])}\n" for name in sorted(table)))
    unmatched = sorted(name for name, candidates in table.items() if not candidates)

    # WIRES
    scaled_rules = scale_rules(platform / "rcx_patterns.rules", kit / "rcx_patterns.rules", layers, scale)
    scaled_layers = scale_layer_rc(platform / "setRC.tcl", kit / "setRC.tcl", layers, scale)
    if sorted(scaled_layers) != sorted(layers) or sorted(scaled_rules) != sorted(int(layer[1:]) for layer in layers):
        print(f"ERROR scaled layer RC {scaled_layers}, rules of metals {sorted(scaled_rules)}, wanted {layers}")
        return 1
    report.append(f"rcx_patterns.rules: capacitance rows scaled by {scale} "
                  + ", ".join(f"M{metal} {count}" for metal, count in sorted(scaled_rules.items())))
    report.append(f"setRC.tcl: capacitance scaled by {scale} on {' '.join(scaled_layers)}")
    report.append(f"{len(banned)} banned cells, {len(unmatched)} of them without an allowed cell of the same function")
    (kit / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # MANIFEST
    outputs = sorted(path for path in kit.rglob("*") if path.is_file() and path.name != "manifest.txt")
    with open(kit / "manifest.txt", "w") as handle:
        for path in outputs:
            handle.write(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
