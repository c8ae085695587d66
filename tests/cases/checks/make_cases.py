#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
import rules_report  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
UNITS = 1000
DIE = 20000
ROW_HEIGHT = 270
SITE = 54

# M6 tracks lie at y = 16 + 64 k and M7 tracks at x = 16 + 64 k; k = 3, 7, 11, ... are reserved
TRACK_ORIGIN = 16
TRACK_PITCH = 64


def track(k):
    return TRACK_ORIGIN + k * TRACK_PITCH


def free_track_near(position):
    k = round((position - TRACK_ORIGIN) / TRACK_PITCH)
    while k % 4 == 3:
        k += 1
    return track(k)


def load_technology():
    tech = rules_report.Technology()
    lefs, _ = rules_report.default_inputs(PLATFORM)
    for path in lefs:
        if "_tech_" in path or "_28_R_" in path:
            rules_report.read_lef(tech, path)
    return tech


TECH = load_technology()


def pin_centre(master, pin, x, y):
    shapes = TECH.masters[master]["pins"][pin]["shapes"]
    _, rect = max(shapes, key=lambda shape: (shape[1][2] - shape[1][0]) * (shape[1][3] - shape[1][1]))
    centre_x = round((rect[0] + rect[2]) / 2 * UNITS / 9) * 9
    centre_y = round((rect[1] + rect[3]) / 2 * UNITS / 9) * 9
    return x + centre_x, y + centre_y


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}
        self.specials = []

    def place(self, name, master, x, y):
        self.components.append((name, master, x, y))
        return name

    def connect(self, net, terms, use="SIGNAL"):
        self.nets[net] = {"terms": terms, "use": use, "routes": []}

    def route(self, net, text):
        self.nets[net]["routes"].append(text)

    def stack_to_pin(self, net, pin_x, pin_y, trunk_y):
        """M6 at trunk_y down to a cell pin on M1: a short M5 jog and a via stack on the pin."""
        self.route(net, f"M6 ( {pin_x} {trunk_y} ) VIA56")
        self.route(net, f"M5 ( {pin_x} {trunk_y} ) ( * {pin_y} )")
        for via, layer in (("VIA45", "M4"), ("VIA34", "M3"), ("VIA23", "M2"), ("VIA12", "M1")):
            self.route(net, f"{layer} ( {pin_x} {pin_y} ) {via}")

    def write(self, path):
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            "DESIGN checks_case ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;",
            f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
        ]
        for row in range(DIE // ROW_HEIGHT - 1):
            orient = "FS" if row % 2 else "N"
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orient} DO {DIE // SITE - 1} BY 1 STEP {SITE} 0 ;")
        lines.append(f"TRACKS Y {TRACK_ORIGIN} DO {DIE // 256} STEP 256 LAYER M6 ;")
        lines.append(f"TRACKS Y {TRACK_ORIGIN + 64} DO {DIE // 256} STEP 256 LAYER M6 ;")
        lines.append(f"TRACKS Y {TRACK_ORIGIN + 128} DO {DIE // 256} STEP 256 LAYER M6 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y in self.components:
            orient = "FS" if (y // ROW_HEIGHT) % 2 else "N"
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append("PINS 1 ;")
        lines.append(f"    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) "
                     f"+ PLACED ( {PORT_X} 0 ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {1 if self.specials else 0} ;")
        if self.specials:
            lines.append("    - VDD ( * VDD ) + USE POWER")
            lines.append("      + ROUTED " + "\n      NEW ".join(self.specials) + " ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, net in self.nets.items():
            terms = " ".join(f"( {instance} {pin} )" for instance, pin in net["terms"])
            lines.append(f"    - {name} {terms} + USE {net['use']}")
            if net["routes"]:
                lines.append("      + ROUTED " + "\n      NEW ".join(net["routes"]))
            lines[-1] += " ;"
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")


PORT_X = 2196


def rules_layout(defect=None):
    layout = Layout()
    row = 10 * ROW_HEIGHT
    root = layout.place("clock_root", "BUFx4_ASAP7_75t_R", 2160, row)
    leaf = layout.place("clock_leaf", "BUFx4_ASAP7_75t_R", 10800, row)
    flop_x = 12960
    flop = layout.place("capture", "SDFHx4_ASAP7_75t_R", flop_x, row)
    layout.place("fill_left", "FILLERxp5_ASAP7_75t_R", flop_x - SITE, row)
    right_x = flop_x + 1674 + (0 if defect == "padding" else SITE)
    load = layout.place("load", "INVx1_ASAP7_75t_R", right_x, row)

    # port to the root buffer: up from the port on M5, across on M6 and M7, down onto the pin
    layout.connect("core_clk", [("PIN", "core_clk"), (root, "A")], "CLOCK")
    low = free_track_near(500)
    root_x, root_y = pin_centre("BUFx4_ASAP7_75t_R", "A", 2160, row)
    high = free_track_near(root_y - 300)
    column = 16 + 64 * 40
    layout.route("core_clk", f"M5 ( {PORT_X} 96 ) ( * {low} ) VIA56")
    layout.route("core_clk", f"M6 ( {PORT_X} {low} ) ( {column} * ) VIA67")
    layout.route("core_clk", f"M7 ( {column} {low} ) ( * {high} ) VIA67")
    layout.route("core_clk", f"M6 ( {column} {high} ) ( {root_x} * )")
    layout.stack_to_pin("core_clk", root_x, root_y, high)

    # trunk from the root buffer to the leaf buffer, on M6
    layout.connect("clock_trunk", [(root, "Y"), (leaf, "A")], "CLOCK")
    driver_x, driver_y = pin_centre("BUFx4_ASAP7_75t_R", "Y", 2160, row)
    leaf_x, leaf_y = pin_centre("BUFx4_ASAP7_75t_R", "A", 10800, row)
    level = free_track_near(driver_y)
    layout.stack_to_pin("clock_trunk", driver_x, driver_y, level)
    layout.route("clock_trunk", f"M6 ( {driver_x} {level} ) ( {leaf_x} * )")
    layout.stack_to_pin("clock_trunk", leaf_x, leaf_y, level)
    if defect == "trunk":
        detour = free_track_near(6000)
        layout.route("clock_trunk", f"M3 ( 6003 {driver_y} ) ( * {detour} )")

    # leaf net on M2: exempt from the trunk rule
    layout.connect("clock_leaf_net", [(leaf, "Y"), (flop, "CLK")], "CLOCK")
    out_x, out_y = pin_centre("BUFx4_ASAP7_75t_R", "Y", 10800, row)
    clk_x, _ = pin_centre("SDFHx4_ASAP7_75t_R", "CLK", flop_x, row)
    layout.route("clock_leaf_net", f"M1 ( {out_x} {out_y} ) VIA12")
    layout.route("clock_leaf_net", f"M2 ( {out_x} {out_y} ) ( {clk_x} * )")
    layout.route("clock_leaf_net", f"M1 ( {clk_x} {out_y} ) VIA12")

    # a signal net on M6 and M7 on the tracks beside reserved ones
    layout.connect("data", [(flop, "QN"), (load, "A")])
    qn_x, qn_y = pin_centre("SDFHx4_ASAP7_75t_R", "QN", flop_x, row)
    a_x, a_y = pin_centre("INVx1_ASAP7_75t_R", "A", right_x, row)
    m7_x = track(2) if defect != "track" else track(3)
    m6_y = track(4)
    layout.route("data", f"M6 ( {qn_x} {m6_y} ) ( {m7_x} * ) VIA67")
    layout.route("data", f"M7 ( {m7_x} {m6_y} ) ( * {track(12)} )")
    layout.route("data", f"M1 ( {qn_x} {qn_y} ) VIA12")
    layout.route("data", f"M1 ( {a_x} {a_y} ) VIA12")

    # straps of the power grid between the reserved tracks, and one on a reserved track where asked
    layout.specials.append(f"M6 32 + SHAPE STRIPE ( 0 {track(5)} ) ( {DIE} * )")
    if defect == "track":
        layout.specials.append(f"M7 32 + SHAPE STRIPE ( {track(7)} 0 ) ( * {DIE} )")
    return layout


PORTS = """  input core_clk, input core_rst_n, input reg_clk, input reg_rst_n,
  input [127:0] in_data, input in_update, output [127:0] out_data,
  input [95:0] obs_data, input obs_valid,
  input [63:0] peer_rx_data, input peer_rx_valid, input peer_rx_last, output peer_rx_ready,
  output [63:0] peer_tx_data, output peer_tx_valid, output peer_tx_last, input peer_tx_ready,
  input reg_req, input reg_we, input [15:0] reg_addr, input [31:0] reg_wdata, output reg_ack, output [31:0] reg_rdata,
  input scan_en, input scan_mode, input [15:0] scan_in, output [15:0] scan_out"""

TIED_OUTPUTS = """  assign out_data = 128'b0;
  assign peer_rx_ready = 1'b0;
  assign peer_tx_data = 64'b0;
  assign peer_tx_valid = 1'b0;
  assign peer_tx_last = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'b0;"""

FLAVORS = ("R", "L", "SL")


def scan_netlist(defect=None):
    """Sixteen short chains: chain 2 behind a clock gate, chain 4 with a buffer and chain 6 with an inverter
    between two flops, chain 15 on reg_clk."""
    lines = ["module ventnor_ila (", PORTS, ");", TIED_OUTPUTS]
    lines.append("  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(core_tree));")
    lines.append("  BUFx4_ASAP7_75t_R clock_leaf (.A(core_tree), .Y(core_leaf));")
    lines.append("  ICGx1_ASAP7_75t_R clock_gate (.CLK(core_tree), .ENA(1'b0), .SE(scan_en), .GCLK(core_gated));")
    lines.append("  BUFx4_ASAP7_75t_R reg_root (.A(reg_clk), .Y(reg_leaf));")
    for chain in range(16):
        clock = "reg_leaf" if chain == 15 else "core_gated" if chain == 2 else "core_leaf"
        previous = f"scan_in[{chain}]"
        for flop in range(3 + chain % 4):
            name = f"chain{chain}_flop{flop}"
            flavor = FLAVORS[(chain + flop) % 3]
            drive = "x4" if flop % 2 else "x1"
            data_in = previous
            if defect == "broken" and chain == 3 and flop == 2:
                data_in = "1'b0"
            flop_clock = "reg_leaf" if defect == "mixed" and chain == 5 and flop == 1 else clock
            enable = "1'b0" if defect == "no_enable" and chain == 7 and flop == 1 else "scan_en"
            lines.append(f"  SDFH{drive}_ASAP7_75t_{flavor} {name} (.CLK({flop_clock}), .D(1'b0), .SE({enable}), "
                         f".SI({data_in}), .QN({name}_q));")
            previous = f"{name}_q"
            if flop == 0 and chain == 4:
                lines.append(f"  BUFx2_ASAP7_75t_R {name}_buffer (.A({previous}), .Y({previous}_b));")
                previous += "_b"
            if flop == 0 and chain == 6:
                lines.append(f"  INVx1_ASAP7_75t_R {name}_inverter (.A({previous}), .Y({previous}_n));")
                previous += "_n"
        lines.append(f"  assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    declared = sorted({word for line in lines for word in re.findall(r"\((chain\w+|core_\w+|reg_leaf)\)", line)}
                      - {"core_clk"})
    lines.insert(3, "  wire " + ", ".join(declared) + ";")
    return "\n".join(lines) + "\n"


def reset_design(defect=None):
    """Registers behind every control output, with peer_tx_valid left without reset where asked."""
    valid_reset = "" if defect == "unreset" else "    if (core_rst) peer_tx_valid <= 1'b0;\n"
    return f"""module ventnor_ila (
{PORTS.replace("output [127:0] out_data", "output logic [127:0] out_data").replace("output peer_rx_ready", "output logic peer_rx_ready").replace("output peer_tx_valid", "output logic peer_tx_valid").replace("output reg_ack", "output logic reg_ack")}
);
  logic core_rst;
  logic reg_rst;
  assign core_rst = ~core_rst_n;
  assign reg_rst = ~reg_rst_n;
  assign peer_tx_data = 64'b0;
  assign peer_tx_last = 1'b0;
  assign reg_rdata = 32'b0;
  assign scan_out = 16'b0;

  always_ff @(posedge core_clk) begin
    out_data <= 128'b0;
    peer_rx_ready <= 1'b1;
    peer_tx_valid <= peer_tx_valid | obs_valid;
    if (core_rst) out_data <= 128'b0;
    if (core_rst) peer_rx_ready <= 1'b0;
{valid_reset}  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) reg_ack <= 1'b0;
    else reg_ack <= reg_req;
  end
endmodule
"""


def clock_design(extra_buffers=0):
    """Two leaf buffers of four flops each under one root; the second leaf sits behind a string of buffers
    where asked. Returns the netlist and a lumped SPEF."""
    cells = [("root", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "trunk"})]
    branch = "trunk"
    for index in range(extra_buffers):
        cells.append((f"delay{index}", "BUFx2_ASAP7_75t_R", {"A": branch, "Y": f"delayed{index}"}))
        branch = f"delayed{index}"
    cells.append(("leaf_a", "BUFx4_ASAP7_75t_R", {"A": "trunk", "Y": "leaf_a_clock"}))
    cells.append(("leaf_b", "BUFx4_ASAP7_75t_R", {"A": branch, "Y": "leaf_b_clock"}))
    data = "d_in"
    for leaf in ("a", "b"):
        for index in range(4):
            name = f"flop_{leaf}{index}"
            cells.append((name, "DFFHQNx1_ASAP7_75t_R", {"CLK": f"leaf_{leaf}_clock", "D": data, "QN": f"{name}_q"}))
            data = f"{name}_q"
    cells.append(("out_buffer", "BUFx2_ASAP7_75t_R", {"A": data, "Y": "q_out"}))

    nets = {}
    for name, _, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin, "O" if pin in ("Y", "QN") else "I"))
    wires = sorted(net for net in nets if net not in ("core_clk", "d_in", "q_out"))
    verilog = ["module ventnor_ila (core_clk, d_in, q_out);", "  input core_clk;", "  input d_in;", "  output q_out;"]
    verilog += [f"  wire {net};" for net in wires]
    for name, master, pins in cells:
        verilog.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    verilog.append("endmodule")

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "ventnor_ila"', '*DATE "0"', '*VENDOR "checks"', '*PROGRAM "make_cases"',
            '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS",
            "core_clk I", "d_in I", "q_out O", ""]
    for net, terms in sorted(nets.items()):
        nodes = [f"{name}:{pin}" for name, pin, _ in terms]
        if net in ("core_clk", "d_in", "q_out"):
            nodes.insert(0, net)
        spef.append(f"*D_NET {net} {0.4 * len(nodes):.2f}")
        spef.append("*CONN")
        if net in ("core_clk", "d_in"):
            spef.append(f"*P {net} I")
        if net == "q_out":
            spef.append(f"*P {net} O")
        spef += [f"*I {name}:{pin} {direction}" for name, pin, direction in terms]
        spef.append("*CAP")
        spef += [f"{index + 1} {node} 0.4" for index, node in enumerate(nodes)]
        spef.append("*RES")
        spef += [f"{index} {nodes[0]} {node} 20" for index, node in enumerate(nodes[1:], 1)]
        spef.append("*END")
        spef.append("")
    return "\n".join(verilog) + "\n", "\n".join(spef) + "\n"


def slvt_netlist(slvt, total):
    lines = ["module ventnor_ila (a, y);", "  input a;", "  output y;"]
    lines += [f"  wire n{index};" for index in range(total)]
    previous = "a"
    for index in range(total):
        flavor = "SL" if index < slvt else "R"
        lines.append(f"  INVx1_ASAP7_75t_{flavor} inverter{index} (.A({previous}), .Y(n{index}));")
        previous = f"n{index}"
    lines.append(f"  assign y = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    out = HERE
    rules_layout().write(out / "rules_good.def")
    rules_layout("track").write(out / "rules_reserved_track.def")
    rules_layout("trunk").write(out / "rules_trunk_m3.def")
    rules_layout("padding").write(out / "rules_padding.def")
    (out / "slvt_good.v").write_text(slvt_netlist(7, 20))
    (out / "slvt_high.v").write_text(slvt_netlist(8, 20))
    for case, extra in (("good", 0), ("skewed", 8)):
        netlist, spef = clock_design(extra)
        (out / f"clock_{case}.v").write_text(netlist)
        (out / f"clock_{case}.spef").write_text(spef)
    for case in ("good", "unreset"):
        (out / f"reset_x_{case}.sv").write_text(reset_design(None if case == "good" else case))
    for case in ("good", "broken", "mixed", "no_enable"):
        (out / f"scan_{case}.v").write_text(scan_netlist(None if case == "good" else case))


if __name__ == "__main__":
    main()
