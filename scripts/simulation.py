import glob
import os
import re
import subprocess

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ("R", "L", "SL")

# clock gates have only a state table in Liberty, which read_liberty skips,
# so their model is written here
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# a read of the word being written returns its old contents. The platform's
# model ORs write data into the old word and is not used.
MACRO = """module {name} (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [{address_msb}:0] addr_in;
  input [{data_msb}:0] wd_in;
  output reg [{data_msb}:0] rd_out;
  reg [{data_msb}:0] memory [0:{last_word}];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
"""


def liberty_files():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    return files


def physical_cells():
    # taps, fillers and decaps
    names = []
    for flavour in FLAVOURS:
        lef = open(f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef").read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.M | re.S):
            uses = re.findall(r"USE (\w+)", body)
            if uses and all(use in ("POWER", "GROUND") for use in uses):
                names.append(name)
    return names


def clock_gates(files):
    names = set()
    for path in files:
        if "SEQ" in path:
            names.update(re.findall(r"cell \((ICG\w+)\)", open(path).read()))
    return sorted(names)


def write_netlist(odb, netlist):
    os.makedirs(os.path.dirname(netlist) or ".", exist_ok=True)
    script = netlist + ".tcl"
    with open(script, "w") as out:
        out.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    return netlist


def build_models(folder):
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "asap7_cells.v")
    files = liberty_files()
    if not os.path.exists(cells):
        logic = os.path.join(folder, "asap7_liberty.tmp")
        script = f"read_liberty -ignore_miss_func {' '.join(files)}; write_verilog -noattr {logic}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(cells + ".tmp", "w") as out:
            out.write("`timescale 1ns/1ps\n")
            out.write(open(logic).read())
            for name in clock_gates(files):
                out.write(CLOCK_GATE.format(name=name))
            for name in physical_cells():
                out.write(f"module {name} ();\nendmodule\n")
        os.replace(cells + ".tmp", cells)
        os.remove(logic)

    macros = os.path.join(folder, "fakeram.v")
    with open(macros, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for words, bits in ((256, 128), (256, 64)):
            out.write(MACRO.format(name=f"fakeram_{words}x{bits}", address_msb=(words - 1).bit_length() - 1,
                                   data_msb=bits - 1, last_word=words - 1))
    return [cells, macros]
