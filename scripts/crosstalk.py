#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

# sign-off corner, standard cell and SRAM views
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


def scale_coupling(source, target, factor):
    """Copy a SPEF with every two-node *CAP entry times factor, and return
    the ground and coupling capacitance summed over all nets (file units)."""
    ground = coupling = 0.0
    with open(source) as reading, open(target, "w") as writing:
        net = []
        for line in reading:
            if not net and not line.startswith("*D_NET"):
                writing.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue

            in_caps = False
            added = 0.0
            for index, text in enumerate(net):
                if text.startswith("*"):
                    in_caps = text.startswith("*CAP")
                    continue
                fields = text.split()
                if not in_caps or len(fields) < 3:
                    continue
                if len(fields) == 3:
                    ground += float(fields[2])
                    continue
                value = float(fields[3])
                coupling += value
                added += value * (factor - 1.0)
                net[index] = f"{fields[0]} {fields[1]} {fields[2]} {value * factor:.6g}\n"
            head = net[0].split()
            net[0] = f"{head[0]} {head[1]} {float(head[2]) + added:.6g}\n"
            writing.writelines(net)
            net = []
    return ground, coupling


def spef_for(signoff, work, corner, factor, sums):
    original = signoff / "parasitics" / f"{CORNERS[corner][0]}.spef"
    if factor == 1.0:
        return original
    target = work / f"{CORNERS[corner][0]}_cc{factor:g}.spef"
    sums[corner] = scale_coupling(original, target, factor)
    return target


def libraries(signoff, corner):
    cells, srams = CORNERS[corner]
    found = [FLOW_HOME / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib"]
    netlist = (signoff / "layout/final.v").read_text()
    # The sign-off reads its own corrected copy of an SRAM view where the kit's has a fault.
    for macro in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.M))):
        name = f"{macro}_{srams}.lib"
        copies = sorted((signoff / "liberty").rglob(name))
        found.append(copies[0] if copies else PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / name)
    return found


def signoff_worst(signoff, corner, side):
    for line in (signoff / "timing/func" / CORNERS[corner][0] / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", side]:
            return float(fields[2])
    raise SystemExit(f"crosstalk: no worst {side} slack in the sign-off's {corner} timing")


def time_run(args, name, corner, early, late):
    sums = {}
    spef_min = spef_for(args.signoff, args.work, corner, early, sums)
    spef_max = spef_for(args.signoff, args.work, corner, late, sums)
    stem = args.work / f"{name}_{corner}"
    env = dict(os.environ,
               CROSSTALK_LIBS=" ".join(str(lib) for lib in libraries(args.signoff, corner)),
               CROSSTALK_ODB=str(args.signoff / "layout/final.odb"),
               CROSSTALK_SPEF_MIN=str(spef_min), CROSSTALK_SPEF_MAX=str(spef_max),
               CROSSTALK_SDC=str(args.sdc), CROSSTALK_REPORT=f"{stem}.rpt")
    if args.nets and corner == "slow":
        env.update(CROSSTALK_NETS=f"{stem}.nets", CROSSTALK_PATHS=str(args.nets))
    start = time.time()
    with open(f"{stem}.log", "w") as log:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                        str(ROOT / "flow/crosstalk.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT,
                       cwd=ROOT, check=True)
    text = pathlib.Path(f"{stem}.log").read_text()
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)", text, re.M))
    total = dict(re.findall(r"^tns (max|min) (\S+)", text, re.M))
    count = re.search(r"^violating endpoints max (\d+) min (\d+)", text, re.M)
    if len(worst) != 2 or len(total) != 2 or not count:
        raise SystemExit(f"crosstalk: no slack figures in {stem}.log")
    figures = {side: (float(worst[side]), float(total[side]), int(count.group(1 if side == "max" else 2)))
               for side in ("max", "min")}
    return figures, time.time() - start, sums


# NETS THAT THE COUPLING HURTS
def read_stages(path):
    """Stage delay of each net on the listed paths, and the worst slack of a path through it."""
    stages = {}
    for line in pathlib.Path(path).read_text().splitlines():
        endpoint, net, driver, cell, delay, slack = line.split("\t")
        delay, slack = float(delay), float(slack)
        known = stages.get(net)
        if known is None or slack < known["slack"]:
            stages[net] = {"driver": driver, "cell": cell, "delay": delay, "slack": slack, "endpoint": endpoint}
    return stages


def net_wires(def_path, wanted):
    """Routed length of each wanted net by layer (um), from the layout's DEF."""
    lengths = {}
    net = None
    inside = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    scale = 1000.0
    with open(def_path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in wanted else None
                if net:
                    lengths[net] = {}
            if net is None or ("ROUTED" not in stripped and not stripped.startswith("NEW")):
                continue
            layer = re.search(r"(?:ROUTED|NEW)\s+(\S+)", stripped)
            points = point.findall(stripped.split("RECT")[0])
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[net][layer[1]] = lengths[net].get(layer[1], 0.0) + (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
    return lengths


def hurt_nets(args):
    plain = read_stages(args.work / "plain_slow.nets")
    extracted = read_stages(args.work / "extracted_slow.nets")
    rows = []
    for net, stage in plain.items():
        if net in extracted:
            rows.append((stage["delay"] - extracted[net]["delay"], net, stage))
    rows.sort(key=lambda row: -row[0])
    rows = rows[:args.nets_listed]
    wires = net_wires(args.def_path, {net for _, net, _ in rows}) if args.def_path else {}
    lines = ["added_delay_ns\tworst_slack_ns\tnet\tdriver_cell\tlength_um\tlayers\tendpoint"]
    for added, net, stage in rows:
        layers = wires.get(net, {})
        length = sum(layers.values())
        by_layer = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(layers.items()))
        lines.append(f"{added:.4f}\t{stage['slack']:.4f}\t{net}\t{stage['cell']}\t{length:.0f}\t{by_layer}\t{stage['endpoint']}")
    out = args.work / "hurt_nets.tsv"
    out.write_text("\n".join(lines) + "\n")
    print(f"crosstalk: the {len(rows)} nets whose stage delay doubled coupling adds most, on the worst paths "
          f"to {args.nets} endpoints, in {out}")
    for line in lines[:16]:
        print("  " + line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build/signoff/thurso_spm")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/thurso_spm_func.sdc")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/si")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--late-factor", type=float, default=2.0, help="coupling factor on late paths")
    parser.add_argument("--only", choices=["extracted", "plain", "split"])
    parser.add_argument("--nets", type=int, default=0,
                        help="compare the stages of the worst paths to this many endpoints, net by net")
    parser.add_argument("--nets-listed", type=int, default=200, help="nets kept in hurt_nets.tsv")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="the layout's DEF, for the nets' wires")
    args = parser.parse_args()
    args.signoff = args.signoff.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    needed = [args.signoff / "layout/final.odb", args.signoff / "layout/final.v", args.sdc]
    needed += [args.signoff / "parasitics" / f"{names[0]}.spef" for names in CORNERS.values()]
    needed += [args.signoff / "timing/func" / names[0] / "sta.tsv" for names in CORNERS.values()]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print(f"crosstalk: FAIL, missing {', '.join(missing)}")
        return 1

    # name, corner, early and late coupling factor, the check it bounds
    late = args.late_factor
    runs = [
        ("extracted", "slow", 1.0, 1.0, "max"),
        ("extracted", "fast", 1.0, 1.0, "min"),
        ("plain", "slow", late, late, "max"),
        ("plain", "fast", 0.0, 0.0, "min"),
        ("split", "slow", 0.0, late, "max"),
        ("split", "fast", 0.0, late, "min"),
    ]

    rows = []
    shares = {}
    failed = False
    for name, corner, early, late_factor, side in runs:
        if args.only and name != args.only:
            continue
        figures, seconds, sums = time_run(args, name, corner, early, late_factor)
        for spef, (ground, coupling) in sums.items():
            if spef not in shares:
                shares[spef] = coupling / (ground + coupling)
                print(f"crosstalk: {spef} SPEF, coupling is {shares[spef]:.1%} of the net capacitance "
                      f"({coupling:.4g} of {ground + coupling:.4g}, in the file's units)")
        reference = signoff_worst(args.signoff, corner, side)
        check = "setup" if side == "max" else "hold"
        slack, total, count = figures[side]
        rows.append((name, corner, f"{early:g} / {late_factor:g}", check, slack, total, count, reference, seconds))
        failed |= slack < 0

    print(f"{'run':9} {'corner':6} {'coupling early / late':22} {'check':6} {'slack ns':>9} {'total ns':>9} "
          f"{'failing':>7} {'sign-off ns':>11} {'change ns':>9} {'time s':>7}")
    for name, corner, factors, check, slack, total, count, reference, seconds in rows:
        print(f"{name:9} {corner:6} {factors:22} {check:6} {slack:+9.3f} {total:+9.3f} {count:7d} "
              f"{reference:+11.3f} {slack - reference:+9.3f} {seconds:7.0f}")
    if args.nets and not args.only:
        hurt_nets(args)
    print("crosstalk: FAIL, negative slack with coupling bounded" if failed else "crosstalk: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
