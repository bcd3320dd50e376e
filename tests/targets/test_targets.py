import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "targets"
SCRIPTS = ROOT / "signoff" / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# AREA, VT AND OUTLINE

def layout(top, channel):
    return run("layout_targets.py", "--top-def", CASES / top, "--channel-def", CASES / channel,
               "--lef", CASES / "cells.lef")


def test_layout_passes_on_plain_case():
    status, output = layout("top.def", "channel.def")
    assert status == 0, output
    assert "LAYOUT TARGETS PASS" in output


def test_layout_fails_on_20um_channel():
    status, output = layout("top_channel_20um.def", "channel.def")
    assert status == 1
    assert "FAIL  channel u_ch1 | u_ch2: 20.000 um" in output


def test_layout_fails_on_40_percent_slvt():
    status, output = layout("top.def", "channel_slvt_40.def")
    assert status == 1
    assert "FAIL  sde_channel: SLVT 220 of 550 cells = 40.00%" in output


def test_layout_fails_on_hold_buffer_heavy_cells():
    status, output = layout("top.def", "channel_hold_heavy.def")
    assert status == 1
    assert "FAIL  sde_channel: hold buffers 100 cells" in output


def test_layout_fails_without_its_def(tmp_path):
    status, output = layout("top.def", tmp_path / "missing.def")
    assert status == 2
    assert "cannot measure" in output


# CLOCK TREE

def clock(*names):
    return run("clock_targets.py", *(CASES / name for name in names))


def test_clock_passes_on_plain_case():
    status, output = clock("clock_slow.txt", "clock_fast.txt")
    assert status == 0, output
    assert "west port registers      top" in output
    assert "clk_core_leaf_buf_0" in output
    assert "slow: clk_core clock pin slew 20.0 ps" in output


def test_clock_fails_on_partition_skew_over_limit():
    status, output = clock("clock_slow.txt", "clock_fast_skew_80ps.txt")
    assert status == 1
    assert "FAIL  fast: clk_core skew inside u_ch1 80.0 ps" in output


def test_clock_fails_on_hierarchy_skew_over_limit():
    status, output = clock("clock_slow_top_early_110ps.txt", "clock_fast.txt")
    assert status == 1
    assert "FAIL  slow: clk_core skew across the hierarchy 131.0 ps" in output


def test_clock_fails_on_insertion_over_limit():
    status, output = clock("clock_slow_late_740ps.txt", "clock_fast.txt")
    assert status == 1
    assert "FAIL  slow: clk_core insertion delay 740.0 ps" in output


def test_clock_fails_without_a_tree_in_a_partition():
    status, output = clock("clock_slow.txt", "clock_fast_no_tree.txt")
    assert status == 1
    assert "no clock tree at u_ch1" in output


def test_clock_fails_on_an_empty_group():
    status, output = clock("clock_slow.txt", "clock_fast_no_playlist.txt")
    assert status == 1
    assert "FAIL  fast: playlist RAM clock pin in u_ch6: 0 sinks" in output


def test_clock_fails_on_port_register_spread_over_limit():
    status, output = clock("clock_slow.txt", "clock_fast_port_spread_35ps.txt")
    assert status == 1
    assert "FAIL  fast: u_ch2 samples port registers: spread 35.0 ps" in output


def test_clock_fails_on_bank_slew_over_limit():
    status, output = clock("clock_slow_bank_slew_100ps.txt", "clock_fast.txt")
    assert status == 1
    assert ("FAIL  slow: clk_core bank RAM clock pins: slew 100.0 ps at u_ch0/g_bank[1].u_bank.u_ram/clk, "
            "8 of 16 pins over 60 ps") in output


def test_clock_fails_on_flop_slew_just_over_limit_at_fast_corner(tmp_path):
    report = tmp_path / "clock_fast.txt"
    pin = "u_ch5/g_engine[0].u_engine.state[0]$_DFF_P_/CLK"
    lines = (CASES / "clock_fast.txt").read_text().splitlines()
    report.write_text("\n".join(line.replace(" 20.00 3 ", " 60.10 3 ") if line.endswith(pin) else line
                                for line in lines) + "\n")
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", report)
    assert status == 1
    assert f"FAIL  fast: clk_core partition flops: slew 60.1 ps at {pin}, 1 of 56 pins over 60 ps" in output


def test_clock_fails_on_an_interface_without_registers(tmp_path):
    cut = tmp_path / "clock_fast.txt"
    lines = (CASES / "clock_fast.txt").read_text().splitlines()
    cut.write_text("\n".join(line for line in lines if ":reset:top" not in line or "u_ch4" not in line) + "\n")
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", cut)
    assert status == 1
    assert "FAIL  fast: port registers listed for 83 of 84 interfaces, none for u_ch4:reset:top" in output


def test_clock_fails_with_a_corner_missing():
    status, output = clock("clock_fast.txt")
    assert status == 1
    assert "FAIL  clock report at the slow corner" in output


def test_clock_fails_on_a_cut_report(tmp_path):
    cut = tmp_path / "clock_fast.txt"
    cut.write_text("\n".join((CASES / "clock_fast.txt").read_text().splitlines()[:6]) + "\n")
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", cut)
    assert status == 2
    assert "incomplete report" in output


# FLAT TIMING

def timing_reports(tmp_path, replace=None, views=True):
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            source = (replace or {}).get((mode, corner), f"timing_{mode}_{corner}")
            for suffix in (".txt", ".log"):
                shutil.copy(CASES / (source + suffix), tmp_path / f"timing_{mode}_{corner}{suffix}")
    arguments = sorted(tmp_path.glob("timing_*.txt"))
    if views:
        for mode in ("func", "shift"):
            shutil.copy(CASES / f"view_{mode}_fast.txt", tmp_path / f"view_{mode}_fast.txt")
            arguments += ["--view", tmp_path / f"view_{mode}_fast.txt"]
    return arguments


def test_timing_passes_on_plain_case(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path))
    assert status == 0, output
    assert "func   fast   u_ch2         3       32.0       31.0           4.0 u_ch2/smp_data[1]" in output


def test_timing_fails_on_boundary_hold_at_fast_corner(tmp_path):
    reports = timing_reports(tmp_path, {("func", "fast"): "timing_func_fast_hold_minus_5ps"})
    status, output = run("flat_timing_check.py", *reports)
    assert status == 1
    assert "FAIL  func fast: worst hold from top stations to partition port registers -5.0 ps" in output


def test_timing_fails_on_setup_of_a_path_group(tmp_path):
    reports = timing_reports(tmp_path, {("func", "slow"): "timing_func_slow_setup_minus_47ps"})
    status, output = run("flat_timing_check.py", *reports)
    assert status == 1
    assert "FAIL  func slow: setup of path group clk_core: 12 failing endpoints, WNS -46.9 ps" in output


def test_timing_fails_when_the_sdc_warns_flat(tmp_path):
    reports = timing_reports(tmp_path, {("func", "fast"): "timing_func_fast_sdc_warning"})
    status, output = run("flat_timing_check.py", *reports)
    assert status == 1
    assert "FAIL  func fast: the top's SDC reads flat without warnings (1)" in output


def test_timing_fails_on_a_cut_report(tmp_path):
    reports = timing_reports(tmp_path, {("func", "fast"): "timing_func_fast_truncated"})
    status, output = run("flat_timing_check.py", *reports)
    assert status == 2
    assert "incomplete report" in output


def test_timing_fails_without_the_session_log(tmp_path):
    reports = timing_reports(tmp_path)
    (tmp_path / "timing_func_fast.log").unlink()
    status, output = run("flat_timing_check.py", *reports)
    assert status == 2
    assert "cannot read the session log" in output


def test_timing_fails_on_an_interface_class_without_paths(tmp_path):
    reports = timing_reports(tmp_path)
    report = tmp_path / "timing_shift_fast.txt"
    report.write_text(re.sub(r"class trigger_path min .*", "class trigger_path min none", report.read_text()))
    status, output = run("flat_timing_check.py", *reports)
    assert status == 1
    assert "FAIL  shift fast: no timed path for trigger sequencer and stations to partitions, hold" in output


def test_timing_fails_without_the_view_reports(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path, views=False))
    assert status == 1
    assert "FAIL  report of mode func through the partition views at the fast corner" in output


def test_timing_fails_on_a_placement_missing_in_the_view_report(tmp_path):
    reports = timing_reports(tmp_path)
    view = tmp_path / "view_func_fast.txt"
    view.write_text("".join(line for line in view.read_text().splitlines(True) if " u_ch5/" not in line))
    status, output = run("flat_timing_check.py", *reports)
    assert status == 1
    assert "FAIL  func fast: view and flat hold paired at 7 of 8 placements" in output


def test_timing_signoff_refuses_estimates(tmp_path):
    reports = timing_reports(tmp_path)
    estimated = tmp_path / "timing_func_slow.txt"
    estimated.write_text(estimated.read_text().replace("parasitics extracted", "parasitics estimated"))
    status, output = run("flat_timing_check.py", "--signoff", *reports)
    assert status == 1
    assert "FAIL  func slow: extracted parasitics at every level" in output


# LAYOUT SNAPSHOT

def test_snapshot_copies_and_records_its_sources(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text("module sde_top; endmodule\n")
    parasitics = tmp_path / "top.spef"
    parasitics.write_text("*SPEF\n")
    status, output = run("snapshot.py", "--into", tmp_path / "snap", "--level", "sde_top=sde_top.v,sde_top.spef",
                         f"sde_top.v={netlist}", f"sde_top.spef={parasitics}")
    assert status == 0, output
    record = (tmp_path / "snap" / "source.txt").read_text()
    assert f"source sde_top.v {netlist} 26 " in record
    assert (tmp_path / "snap" / "sde_top.spef").read_text() == "*SPEF\n"


def test_snapshot_refuses_files_of_different_runs(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text("module sde_top; endmodule\n")
    parasitics = tmp_path / "top.spef"
    parasitics.write_text("*SPEF\n")
    os.utime(parasitics, (netlist.stat().st_mtime - 7200, netlist.stat().st_mtime - 7200))
    status, output = run("snapshot.py", "--into", tmp_path / "snap", "--level", "sde_top=sde_top.v,sde_top.spef",
                         f"sde_top.v={netlist}", f"sde_top.spef={parasitics}")
    assert status == 1
    assert "FAIL  snapshot: sde_top files are more than 900 s apart" in output


# HAND-OFF MANIFEST

RUNS_TABLE = """Runs
====

===========  ==========  ============  ===========  =======
Run          Level       Stage         Commit       WNS
===========  ==========  ============  ===========  =======
ch-route-9   channel     final (GDS)   1111111      +30.0
top-place-9  top         placement     2222222      +70.0
top-route-9  top         final (GDS)   3333333      +35.0
===========  ==========  ============  ===========  =======
"""


def handoff(tmp_path):
    folder = tmp_path / "handoff"
    names = ["sde_channel/final.gds", "sde_top/final.gds", "sde_channel/sde_channel.lef", "sde_channel/6_final.v",
             "sde_top/6_final.v", "sde_channel/6_final.spef", "sde_top/6_final.spef",
             "sde_channel/sde_channel_func.sdc", "sde_channel/sde_channel_shift.sdc", "sde_top/sde_top_func.sdc",
             "sde_top/sde_top_shift.sdc", "reports/clock.txt", "reports/flat_timing.txt"]
    names += [f"sde_channel/sde_channel_{corner}.lib" for corner in ("slow", "typical", "fast")]
    names += [f"reports/flat_clock_{corner}.txt" for corner in ("slow", "fast")]
    names += [f"reports/flat_timing_{mode}_{corner}.{suffix}" for mode in ("func", "shift")
              for corner in ("slow", "fast") for suffix in ("txt", "paths")]
    names += [f"reports/view_hold_{mode}_fast.txt" for mode in ("func", "shift")]
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(f"{name}\n")
    netlist = hashlib.sha256(b"sde_top/6_final.v\n").hexdigest()
    for name in names:
        if name.startswith("reports/flat_") and name.endswith(".txt"):
            (folder / name).write_text(f"commit 4444444\nsource sde_top.v top.v 18 1800000000 {netlist}\n")
    runs = tmp_path / "table.rst"
    runs.write_text(RUNS_TABLE)
    return folder, runs


def test_manifest_lists_every_file_with_its_run(tmp_path):
    folder, runs = handoff(tmp_path)
    status, output = run("handoff_manifest.py", "--handoff", folder, "--runs", runs)
    assert status == 0, output
    rows = [line.split("\t") for line in (folder / "MANIFEST.tsv").read_text().splitlines()]
    assert rows[0] == ["file", "level", "corner", "mode", "run", "commit", "bytes", "sha256"]
    assert len(rows) == 29
    assert ["sde_top/final.gds", "sde_top", "-", "-", "top-route-9", "3333333"] == rows[2][:6]
    assert ["sde_channel/sde_channel_typical.lib", "sde_channel", "typical", "-", "ch-route-9", "1111111"] in \
        [row[:6] for row in rows]
    assert ["reports/flat_timing_shift_slow.txt", "flat", "slow", "shift", "flat on top-route-9 and ch-route-9",
            "4444444"] in [row[:6] for row in rows]


def test_manifest_fails_on_a_missing_view(tmp_path):
    folder, runs = handoff(tmp_path)
    (folder / "sde_channel" / "sde_channel_typical.lib").unlink()
    status, output = run("handoff_manifest.py", "--handoff", folder, "--runs", runs)
    assert status == 1
    assert "FAIL  missing sde_channel/sde_channel_typical.lib" in output


def test_manifest_fails_on_reports_of_another_layout(tmp_path):
    folder, runs = handoff(tmp_path)
    (folder / "sde_top" / "6_final.v").write_text("module sde_top; endmodule\n")
    status, output = run("handoff_manifest.py", "--handoff", folder, "--runs", runs)
    assert status == 1
    assert "FAIL  reports/flat_clock_fast.txt was made on another sde_top/6_final.v" in output


# PARTITION SUPPLY DROP

def write_grid(folder):
    """One 20 x 20 um partition with two straps a rail, one M7, M8 and M9 strap a rail above it."""
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;",
             "VIAS 3 ;",
             "    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + ROWCOL 4 7 ;",
             "    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + ROWCOL 21 7 ;",
             "    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + ROWCOL 14 14 ;",
             "END VIAS",
             "COMPONENTS 1 ;", "    - u_ch0 sde_channel + FIXED ( 0 0 ) N ;", "END COMPONENTS",
             "SPECIALNETS 2 ;"]
    for net, shift in (("VDD", 0), ("VSS", 2000)):
        x7a, x7b, y8, x9 = 5000 + shift, 15000 + shift, 10000 + shift, 10000 + shift
        lines.append(f"    - {net} ( PIN {net} ) + USE POWER")
        lines.append(f"      + ROUTED M7 544 + SHAPE STRIPE ( {x7a} 0 ) ( {x7a} 20000 )")
        lines.append(f"      NEW M7 544 + SHAPE STRIPE ( {x7b} 0 ) ( {x7b} 20000 )")
        lines.append(f"      NEW M8 1600 + SHAPE STRIPE ( 0 {y8} ) ( 20000 {y8} )")
        lines.append(f"      NEW M9 1600 + SHAPE STRIPE ( {x9} 0 ) ( {x9} 20000 )")
        for x in (x7a, x7b):
            for y in (5000 + shift, 15000 + shift):
                lines.append(f"      NEW M6 0 + SHAPE STRIPE ( {x} {y} ) via6_7_544_288_4_7_78_78")
            lines.append(f"      NEW M7 0 + SHAPE STRIPE ( {x} {y8} ) via7_8_544_1600_21_7_78_78")
        lines.append(f"      NEW M8 0 + SHAPE STRIPE ( {x9} {y8} ) via8_9_1600_1600_14_14_114_114 ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    (folder / "top.def").write_text("\n".join(lines) + "\n")
    pins = []
    for net, shift in (("VDD", 0.0), ("VSS", 2.0)):
        pins += [f"  PIN {net}", "    USE POWER ;", "    PORT", "      LAYER M6 ;"]
        for y in (5.0 + shift, 15.0 + shift):
            pins.append(f"        RECT 1.0 {y - 0.144:.3f} 19.0 {y + 0.144:.3f} ;")
        pins += ["    END", f"  END {net}"]
    (folder / "part.lef").write_text("\n".join(["MACRO sde_channel", "  SIZE 20 BY 20 ;", *pins,
                                                "END sde_channel", ""]))
    (folder / "power.toml").write_text('[power]\nsources.VDD = [["M9", 10.0, 2.0]]\n'
                                       'sources.VSS = [["M9", 12.0, 2.0]]\n')


def partition_ir(folder, power_mw):
    return run("partition_ir.py", "--def", folder / "top.def", "--lef", folder / "part.lef",
               "--sources", folder / "power.toml", "--power-mw", power_mw)


def test_partition_ir_passes_at_low_power(tmp_path):
    write_grid(tmp_path)
    status, output = partition_ir(tmp_path, 1)
    assert status == 0, output
    assert "PARTITION DROP PASS" in output


def test_partition_ir_fails_at_high_power(tmp_path):
    write_grid(tmp_path)
    status, output = partition_ir(tmp_path, 400)
    assert status == 1
    assert "FAIL  u_ch0 VDD" in output


def test_partition_ir_fails_with_a_bump_off_the_grid(tmp_path):
    write_grid(tmp_path)
    (tmp_path / "power.toml").write_text('[power]\nsources.VDD = [["M9", 10.0, 2.0]]\n'
                                         'sources.VSS = [["M9", 30.0, 2.0]]\n')
    status, output = partition_ir(tmp_path, 5)
    assert status == 1
    assert "FAIL  VSS" in output


def test_partition_ir_fails_without_a_rail(tmp_path):
    write_grid(tmp_path)
    text = (tmp_path / "part.lef").read_text()
    (tmp_path / "part.lef").write_text(text.replace("PIN VSS", "PIN VSSX").replace("END VSS", "END VSSX"))
    status, output = partition_ir(tmp_path, 5)
    assert status == 1
    assert "FAIL  VSS" in output


def partition_ir_split(folder, *options):
    return run("partition_ir_split.py", "--def", folder / "top.def", "--lef", folder / "part.lef",
               "--sources", folder / "power.toml", "--power-mw", 5, "--split", "VDD:u_ch0", "VSS:u_ch0", *options)


def test_partition_ir_split_parts_add_to_the_drop(tmp_path):
    write_grid(tmp_path)
    status, output = partition_ir_split(tmp_path)
    assert status == 0, output
    sums = [float(value) for value in re.findall(r"sum of parts +([\d.]+) mV", output)]
    drops = [float(value) for value in re.findall(r"PASS  parts against the drop ([\d.]+) mV", output)]
    assert len(sums) == 2 and sums == drops and min(sums) > 0
    assert "DROP SPLIT PASS" in output


def test_partition_ir_split_fails_without_sources(tmp_path):
    write_grid(tmp_path)
    (tmp_path / "power.toml").write_text("[power]\n")
    status, output = partition_ir_split(tmp_path)
    assert status == 1
    assert "no power.sources" in output
