# Writes the test netlists and SPEF files of our own checks into a build folder
import os
from pathlib import Path

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY"""

LIGHT_NET = (2.0, 40.0)


def spef(design, ports, nets, loaded):
    """Every net is one capacitor node with a resistor to each pin, driver first."""
    lines = SPEF_HEADER.format(design=design).split("\n")
    lines += ["", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in ports]

    for net, driver, loads in nets:
        cap, res = loaded.get(net, LIGHT_NET)
        pins = [driver] + loads
        lines += ["", f"*D_NET {net} {cap:.3f}", "*CONN"]
        for index, pin in enumerate(pins):
            is_port = ":" not in pin
            direction = ("I" if index == 0 else "O") if is_port else ("O" if index == 0 else "I")
            lines.append(f"*{'P' if is_port else 'I'} {pin} {direction}")
        lines += ["*CAP", f"1 {net}:1 {cap:.3f}", "*RES"]
        for index, pin in enumerate(pins, start=1):
            lines.append(f"{index} {pin} {net}:1 {res:.1f}")
        lines.append("*END")

    return "\n".join(lines) + "\n"


# Slice parasitics
SLICE_PORTS = [("clk", "I"), ("in_data", "I"), ("out_data", "O")]

slice_nets = [
    ("clk", "clk", ["u_clk_local:A"]),
    ("clk_local", "u_clk_local:Y", ["r_in:CLK", "r_mid:CLK", "r_out:CLK", "u_ram:clk"]),
    ("in_data", "in_data", ["r_in:D"]),
    ("in_n", "r_in:QN", ["u_chain1:A"]),
]
slice_nets += [(f"chain{stage}", f"u_chain{stage}:Y", [f"u_chain{stage + 1}:A"]) for stage in range(1, 5)]
slice_nets += [
    ("slow_net", "u_chain5:Y", ["r_mid:D"]),
    ("mid_n", "r_mid:QN", ["u_ram:ce_in"]),
    ("low", "u_low:L", ["u_ram:we_in"]),
    ("ram_q[0]", "u_ram:rd_out[0]", ["r_out:D"]),
    ("out_n", "r_out:QN", ["u_out:A"]),
    ("out_data", "u_out:Y", ["out_data"]),
]

# Top parasitics
TOP_PORTS = [("ref_clk", "I"), ("test_mode", "I"), ("config_in", "I"), ("data_in", "I"), ("data_out", "O")]
SLICES = range(4)

# PLL configuration inputs, each from its own register in ref_clk
CONFIG_PINS = ["BYPASS", "PD"]
CONFIG_PINS += [f"REFDIV[{bit}]" for bit in range(5, -1, -1)]
CONFIG_PINS += [f"FBDIV[{bit}]" for bit in range(11, -1, -1)]
CONFIG_PINS += [f"POSTDIV[{bit}]" for bit in range(2, -1, -1)]


def config_stem(pin):
    return pin.lower().replace("[", "_").rstrip("]")


def config_net(pin, padded):
    return f"{config_stem(pin)}_d3" if padded else f"{config_stem(pin)}_n"


def config_nets(padded):
    """Register to PLL pin, through three hold buffers when padded; BYPASS is forced by test_mode."""
    nets = []
    for pin in CONFIG_PINS:
        stem = config_stem(pin)
        target = "u_bypass_force:A" if pin == "BYPASS" else f"u_pll:{pin}"
        if padded:
            nets += [
                (f"{stem}_n", f"r_{stem}:QN", [f"u_{stem}_hold1:A"]),
                (f"{stem}_d1", f"u_{stem}_hold1:Y", [f"u_{stem}_hold2:A"]),
                (f"{stem}_d2", f"u_{stem}_hold2:Y", [f"u_{stem}_hold3:A"]),
                (f"{stem}_d3", f"u_{stem}_hold3:Y", [target]),
            ]
        else:
            nets.append((f"{stem}_n", f"r_{stem}:QN", [target]))
    nets.append(("bypass", "u_bypass_force:Y", ["u_pll:BYPASS"]))
    return nets


top_nets = [
    ("ref_clk", "ref_clk", ["u_pll:REFCLK"] + [f"r_{config_stem(pin)}:CLK" for pin in CONFIG_PINS]),
    ("test_mode", "test_mode", ["u_bypass_force:B"]),
    ("clk", "u_pll:CLKOUT", ["u_clk_root:A"]),
    ("clk_root", "u_clk_root:Y", ["u_clk_spine:A"] + [f"u_slice{k}:clk" for k in SLICES]),
    ("clk_spine", "u_clk_spine:Y", ["r_send:CLK"] + [f"r_take{k}:CLK" for k in SLICES]),
    ("data_in", "data_in", ["r_send:D"]),
    ("send_n", "r_send:QN", [f"u_slice{k}:in_data" for k in SLICES]),
]
top_nets += [(f"slice_out[{k}]", f"u_slice{k}:out_data", [f"r_take{k}:D"]) for k in SLICES]
top_nets += [(f"take_n[{k}]", f"r_take{k}:QN", [f"u_take_all:{'ABCD'[k]}"]) for k in SLICES]
top_nets += [
    ("data_out", "u_take_all:Y", ["data_out"]),
    ("config_in", "config_in", [f"r_{config_stem(pin)}:D" for pin in CONFIG_PINS]),
]
top_loaded = {"clk_root": (12.0, 120.0)}

# Netlists
SLICE_NETLIST = """\
// Slice of the two-level test netlist: a port register, an inverter chain, one SRAM and an output register
module l2p_slice (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire clk_local;
  wire in_n;
  wire chain1;
  wire chain2;
  wire chain3;
  wire chain4;
  wire slow_net;
  wire mid_n;
  wire low;
  wire [63:0] ram_q;
  wire out_n;

  BUFx4_ASAP7_75t_R u_clk_local (.A(clk), .Y(clk_local));
  TIELOx1_ASAP7_75t_R u_low (.L(low));

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_local), .D(in_data), .QN(in_n));
  INVx1_ASAP7_75t_R u_chain1 (.A(in_n), .Y(chain1));
  INVx1_ASAP7_75t_R u_chain2 (.A(chain1), .Y(chain2));
  INVx1_ASAP7_75t_R u_chain3 (.A(chain2), .Y(chain3));
  INVx1_ASAP7_75t_R u_chain4 (.A(chain3), .Y(chain4));
  INVx1_ASAP7_75t_SL u_chain5 (.A(chain4), .Y(slow_net));
  DFFHQNx1_ASAP7_75t_R r_mid (.CLK(clk_local), .D(slow_net), .QN(mid_n));

  fakeram_256x64 u_ram (.clk(clk_local), .ce_in(mid_n), .we_in(low), .rd_out(ram_q));

  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_local), .D(ram_q[0]), .QN(out_n));
  BUFx2_ASAP7_75t_R u_out (.A(out_n), .Y(out_data));
endmodule
"""

def top_netlist(padded):
    """Two-level top: a PLL, four slices, a few spine registers and the PLL configuration registers."""
    wires = []
    for pin in CONFIG_PINS:
        stem = config_stem(pin)
        wires += [f"{stem}_n", f"{stem}_d1", f"{stem}_d2", f"{stem}_d3"] if padded else [f"{stem}_n"]
    bus = {name: ", ".join(config_net(pin, padded) for pin in CONFIG_PINS if pin.startswith(name + "["))
           for name in ("REFDIV", "FBDIV", "POSTDIV")}

    lines = [
        "// Two-level netlist for the flat timing scripts: a PLL, four slices and a few spine registers"
        if padded else
        "// The two-level test netlist with its PLL configuration registers wired straight to the PLL, so hold fails",
        "module mehsana_l2p (ref_clk, test_mode, config_in, data_in, data_out);",
        "  input ref_clk;",
        "  input test_mode;",
        "  input config_in;",
        "  input data_in;",
        "  output data_out;",
        "",
        "  wire clk;",
        "  wire clk_root;",
        "  wire clk_spine;",
        "  wire send_n;",
        "  wire bypass;",
    ]
    lines += [f"  wire {wire};" for wire in wires]
    lines += [
        "  wire [3:0] slice_out;",
        "  wire [3:0] take_n;",
        "",
        f"  clk_pll u_pll (.REFCLK(ref_clk), .CLKOUT(clk), .LOCK(), .BYPASS(bypass), .PD({config_net('PD', padded)}),",
        f"    .REFDIV({{{bus['REFDIV']}}}),",
        f"    .FBDIV({{{bus['FBDIV']}}}),",
        f"    .POSTDIV({{{bus['POSTDIV']}}}));",
        "",
        "  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));",
        "  BUFx4_ASAP7_75t_R u_clk_spine (.A(clk_root), .Y(clk_spine));",
        "",
        "  DFFHQNx1_ASAP7_75t_R r_send (.CLK(clk_spine), .D(data_in), .QN(send_n));",
        "",
    ]
    lines += [f"  l2p_slice u_slice{k} (.clk(clk_root), .in_data(send_n), .out_data(slice_out[{k}]));" for k in SLICES]
    lines.append("")
    lines += [f"  DFFHQNx1_ASAP7_75t_R r_take{k} (.CLK(clk_spine), .D(slice_out[{k}]), .QN(take_n[{k}]));"
              for k in SLICES]
    lines += [
        "  AND4x1_ASAP7_75t_R u_take_all (.A(take_n[0]), .B(take_n[1]), .C(take_n[2]), .D(take_n[3]), .Y(data_out));",
        "",
        "  // PLL configuration registers in ref_clk, with hold padding ahead of the PLL pins"
        if padded else
        "  // PLL configuration registers in ref_clk, with no hold padding",
    ]
    for pin in CONFIG_PINS:
        stem = config_stem(pin)
        lines.append(f"  DFFHQNx1_ASAP7_75t_R r_{stem} (.CLK(ref_clk), .D(config_in), .QN({stem}_n));")
        if padded:
            lines += [
                f"  HB4xp67_ASAP7_75t_R u_{stem}_hold1 (.A({stem}_n), .Y({stem}_d1));",
                f"  HB4xp67_ASAP7_75t_R u_{stem}_hold2 (.A({stem}_d1), .Y({stem}_d2));",
                f"  HB4xp67_ASAP7_75t_R u_{stem}_hold3 (.A({stem}_d2), .Y({stem}_d3));",
            ]
    lines += [
        "",
        "  // Scan test forces the PLL bypass",
        f"  OR2x2_ASAP7_75t_R u_bypass_force (.A({config_net('BYPASS', padded)}), .B(test_mode), .Y(bypass));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


SLVT_HEAVY_NETLIST = """\
// Netlist with too many SLVT cells in the slice: 3 of 7 standard cells, beside a tap, fill and an SRAM
module l2p_slice (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire clk_local;
  wire in_n;
  wire mid;
  wire low;
  wire [63:0] ram_q;

  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  DECAPx2_ASAP7_75t_SL decap_0 ();
  BUFx4_ASAP7_75t_R u_clk_local (.A(clk), .Y(clk_local));
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk_local), .D(in_data), .QN(in_n));
  INVx1_ASAP7_75t_SL u_fast1 (.A(in_n), .Y(mid));
  fakeram_256x64 u_ram (.clk(clk_local), .ce_in(mid), .we_in(low), .rd_out(ram_q));
  BUFx2_ASAP7_75t_SL u_fast2 (.A(ram_q[0]), .Y(out_n));
  BUFx2_ASAP7_75t_SL u_fast3 (.A(out_n), .Y(out_data));
  DFFHQNx1_ASAP7_75t_L r_spare (.CLK(clk_local), .D(low), .QN());
endmodule

module mehsana_l2p (ref_clk, data_in, data_out);
  input ref_clk;
  input data_in;
  output data_out;

  wire clk;
  wire [3:0] slice_out;

  clk_pll u_pll (.REFCLK(ref_clk), .CLKOUT(clk));
  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  l2p_slice u_slice0 (.clk(clk_root), .in_data(data_in), .out_data(slice_out[0]));
  l2p_slice u_slice1 (.clk(clk_root), .in_data(data_in), .out_data(slice_out[1]));
  l2p_slice u_slice2 (.clk(clk_root), .in_data(data_in), .out_data(slice_out[2]));
  l2p_slice u_slice3 (.clk(clk_root), .in_data(data_in), .out_data(slice_out[3]));
  AND4x1_ASAP7_75t_R u_all (.A(slice_out[0]), .B(slice_out[1]), .C(slice_out[2]), .D(slice_out[3]), .Y(data_out));
endmodule
"""

# Write files
files = {
    "flat_timing_slice.v": SLICE_NETLIST,
    "flat_timing_top.v": top_netlist(padded=True),
    "flat_timing_pll_hold_top.v": top_netlist(padded=False),
    "vt_share_slvt_heavy.v": SLVT_HEAVY_NETLIST,
    "flat_timing_slice.spef": spef("l2p_slice", SLICE_PORTS, slice_nets, {}),
    "flat_timing_slice_heavy_net.spef": spef("l2p_slice", SLICE_PORTS, slice_nets, {"slow_net": (120.0, 2500.0)}),
    "clock_tree_slice_heavy_clock.spef": spef("l2p_slice", SLICE_PORTS, slice_nets, {"clk_local": (60.0, 1500.0)}),
    "flat_timing_top.spef": spef("mehsana_l2p", TOP_PORTS, top_nets + config_nets(padded=True), top_loaded),
    "flat_timing_pll_hold_top.spef": spef("mehsana_l2p", TOP_PORTS, top_nets + config_nets(padded=False), top_loaded),
}

default_folder = Path(__file__).resolve().parents[2] / "build" / "checks_cases"
folder = Path(os.environ.get("CASE_INPUTS") or default_folder)
folder.mkdir(parents=True, exist_ok=True)
for name, text in files.items():
    (folder / name).write_text(text)
