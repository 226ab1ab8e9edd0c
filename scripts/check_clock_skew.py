#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["fakeregfile_32x46", "fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x64"]
CORNERS = {"ss": "WC", "ff": "BC"}
GROUPS = {
    "core_registers": "registers on core_clk",
    "lite_registers": "registers on lite_clk",
    "macros": "SRAM macro clock pins",
}


def finish(out, passed, text):
    line = f"{'PASS' if passed else 'FAIL'} clock_skew: {text}"
    print(line)
    (out / "clock_skew.txt").write_text(line + "\n")
    sys.exit(0 if passed else 1)


def libraries(platform, corner):
    """The platform's NLDM libraries of one corner for the LVT and SLVT cells, as its config.mk
    lists them, and the four macro libraries."""
    probe = f"include {platform}/config.mk\nlibraries:\n\t@echo $({corner}_NLDM_LIB_FILES)\n"
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    listed = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "-", "libraries", f"PLATFORM_DIR={platform}", "ASAP7_USE_VT=LVT SLVT"],
        input=probe, capture_output=True, text=True, env=environment)
    files = [word for word in listed.stdout.split() if word.endswith((".lib", ".lib.gz"))]
    if listed.returncode != 0 or not files:
        raise RuntimeError(f"cannot list the {corner} libraries of {platform}: {listed.stderr.strip()}")
    return files + [f"{platform}/lib/NLDM/{macro}.lib" for macro in MACROS]


def main():
    out = Path(os.environ.get("CHECK_OUT", "build/checks"))
    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_skew.txt").unlink(missing_ok=True)
    (out / "clock_skew.rst").unlink(missing_ok=True)

    database = os.environ.get("CHECK_DB", "build/flow/results/asap7/organetto_gsp/base/6_final.odb")
    spef = os.environ.get("CHECK_SPEF") or str(Path(database).with_suffix(".spef"))
    estimated = os.environ.get("CHECK_PLACEMENT_ESTIMATE", "0") not in ("", "0")
    if "FLOW_HOME" not in os.environ:
        finish(out, False, "FLOW_HOME is not set, so the libraries cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Each corner runs in its own session, because OpenROAD mixes the latencies of loaded corners.
    sessions = {}
    for corner, prefix in CORNERS.items():
        try:
            files = libraries(platform, prefix)
        except RuntimeError as error:
            finish(out, False, str(error))
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_LIBS=" ".join(files), CHECK_DB=database,
                           CHECK_SPEF=spef, CHECK_OUT=str(out), CHECK_SDC=str(ROOT / "constraints" / "func.sdc"))
        environment.pop("GSP_SCAN_EN_FREE", None)
        (out / f"clock_skew_{corner}.tsv").unlink(missing_ok=True)
        log = open(out / f"clock_skew_{corner}.log", "w")
        command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / "check_clock_skew.tcl")]
        sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)

    failures = []
    rows = []
    for corner, (session, log) in sessions.items():
        code = session.wait()
        log.close()
        text = (out / f"clock_skew_{corner}.log").read_text(errors="replace")
        shown = [line for line in text.splitlines() if line.startswith(("corner ", corner + " ", "FAIL ", "PASS ", "Error"))]
        print("\n".join(shown))
        table = out / f"clock_skew_{corner}.tsv"
        if table.exists():
            rows += [line.split("\t") for line in table.read_text().splitlines() if line.strip()]
        if code != 0 or not any(line.startswith("PASS ") for line in shown):
            failures.append(corner)

    if rows:
        write_table(out / "clock_skew.rst", rows, database, "placement estimates" if estimated else spef)
    complete = sorted({(row[0], row[1]) for row in rows}) == sorted((corner, group) for corner in CORNERS for group in GROUPS)
    if estimated:
        finish(out, False, "figures from placement estimates, which never pass" + ("" if complete else ", and some are missing"))
    if failures:
        finish(out, False, f"no complete figures at {', '.join(failures)}; see {out}/clock_skew_*.log")
    if not complete:
        finish(out, False, f"the tables in {out} do not hold every group at every corner")
    worst = {corner: max(float(row[7]) for row in rows if row[0] == corner) for corner in CORNERS}
    finish(out, True, "largest skew " + ", ".join(f"{value:.1f} ps at {corner.upper()}" for corner, value in worst.items())
           + " (reported only: port-register skew and clock budgets are judged by signoff)")


def write_table(path, rows, database, parasitics):
    lines = [
        "Clock arrival at the sinks",
        "==========================",
        "",
        f"Database ``{database}``, parasitics from {'``' + parasitics + '``' if parasitics.endswith('.spef') else parasitics},"
        " propagated clocks, functional constraints. Each arrival is midway between the early and late"
        " arrival of the rising clock edge, and skew is the largest less the smallest arrival in the group.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["corner", "sinks", "clock", "pins", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"]
    for entry in [header] + [[row[0].upper(), GROUPS.get(row[1], row[1])] + row[2:] for row in rows]:
        lines.append(f"   * - {entry[0]}")
        lines += [f"     - {value}" for value in entry[1:]]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
