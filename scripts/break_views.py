"""Copy of the hand-off views with one fault for each part of scripts/check_views.py, run by make check-views-broken."""

import re
import shutil
import sys
from pathlib import Path

import klayout.db as kdb

views = Path(sys.argv[1])
broken = Path(sys.argv[2])
shutil.rmtree(broken, ignore_errors=True)
broken.mkdir(parents=True)


def rewrite(name, change):
    text = (views / name).read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"break_views: no change made to {name}")
    (broken / name).write_text(changed)


# LEF: the die grown by 1 um, tx_i[0] moved to the east edge, four M7 tracks of the fourth
# band closed, which leaves the bands just under a third of the width, and the VSS pin left
# out
def break_lef(text):
    text = re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 1:g} BY", text, count=1)
    text = re.sub(r"(PIN tx_i\[0\].*?RECT\s+)0 (\S+) 0\.084 (\S+)", r"\g<1>204.414 \2 204.498 \3", text,
                  count=1, flags=re.S)
    text = re.sub(r"(    LAYER M7 ;\n(?:     RECT [^\n]*\n){3}     RECT  \S+ 0 )(\S+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 0.256:g}", text)
    return re.sub(r"  PIN VSS\n.*?  END VSS\n", "", text, flags=re.S)


rewrite("urmia_dpd.lef", break_lef)

# Netlist: dac_valid is no longer a port
rewrite("urmia_dpd.v", lambda text: text.replace("    dac_valid,\n", "", 1).replace(" output dac_valid;\n", "", 1))

# Scan chain order: the first flop of chain 0 renamed
rewrite("urmia_dpd_scan_chains.txt", lambda text: re.sub(r"^(0 0 flop \S+)", r"\1_renamed", text, count=1, flags=re.M))

# Parasitics at SS: the first net with wires loses its *D_NET
def break_spef(text):
    return re.sub(r"\*D_NET .*?\*END\n\n?", "", text, count=1, flags=re.S)


rewrite("urmia_dpd_SS.spef", break_spef)

# Functional SDC at SS: a DAC budget 100 ps off, and the port budget procedures of this
# machine sourced
def break_sdc(text):
    text = re.sub(r"(set_output_delay -clock clk_dpd -max )(\S+)( \$dac_outputs)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 100:.1f}{match.group(3)}", text)
    return text + "source /opt/signoff/sdc.tcl\n"


rewrite("urmia_dpd_func_SS.sdc", break_sdc)

# Model at SS: the setup constraint of tx_i[0] 100 ps larger
def break_model(text):
    pattern = r'(pin\("tx_i\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)'
    return re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 100:.5f}", text,
                  count=1, flags=re.S)


rewrite("urmia_dpd_SS.lib", break_model)

# Early model at SS: the clock-to-output delays of ahb_hresp 100 ps longer, so that its hold
# slack grows, and env_data[3]'s 10 ps shorter
def break_early_model(text):
    def later(match):
        values = ",".join(f"{float(value) + 100:.5f}" for value in match.group(2).split(","))
        return f"{match.group(1)}{values}"
    pattern = r'(pin\("ahb_hresp"\).*?cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([-0-9.,]+)'
    text = re.sub(pattern, later, text, count=1, flags=re.S)
    pattern = r'(pin\("ahb_hresp"\).*?cell_fall\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([-0-9.,]+)'
    text = re.sub(pattern, later, text, count=1, flags=re.S)

    # env_data[3], timed against the forwarded clock: its clock-to-output delays 10 ps
    # shorter, so that its hold slack shrinks by less than its clock reconvergence credit
    def earlier(match):
        values = ",".join(f"{float(value) - 10:.5f}" for value in match.group(2).split(","))
        return f"{match.group(1)}{values}"
    for table in ("cell_rise", "cell_fall"):
        pattern = (r'(pin\("env_data\[3\]"\).*?' + table +
                   r'\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([-0-9.,]+)')
        text, count = re.subn(pattern, earlier, text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"break_views: no {table} table of env_data[3] in the early model")
    return text


rewrite("urmia_dpd_SS_min.lib", break_early_model)

# GDS: the fb_i[3] label 5 um inside the die, and an M7 shape in the second reserved band
layout = kdb.Layout()
layout.read(str(views / "urmia_dpd.gds"))
top = layout.cell("urmia_dpd")
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        if shape.text_string == "fb_i[3]":
            shape.dtext = shape.dtext.moved(0, 5)
            moved += 1
if moved != 1:
    sys.exit(f"break_views: {moved} labels fb_i[3] in the GDS")
m7 = layout.layer(70, 0)
top.shapes(m7).insert(kdb.DBox(50.0, 100.0, 50.2, 110.0))
layout.write(str(broken / "urmia_dpd.gds"))

print(f"break_views: damaged copies in {broken}")
