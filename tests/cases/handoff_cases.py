#!/usr/bin/env python3
# Writes the bad inputs on which each hand-off check and the IR map must fail:
# a manifest with a wrong checksum, a GDS with a wrong top cell, an abstract
# that obstructs the notch, timing views written beside a slower corner, power
# intent that names a missing signal over a netlist with a buffer before its
# clamp, constraints that match nothing, figures that disagree with sign-off's,
# constraints of one corner standing in for another's and a missing corner, and
# a voltage file with an unreadable line.
import hashlib
import json
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def write(path, text):
    path = os.path.join(out, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)
    return path


# manifest
note = write("manifest/wqf_top.upf", "create_power_domain PD_AON -elements {.}\n")
write("manifest/manifest.json", json.dumps({
    "design": "wqf_top", "runs": {"wqf_top": "case"}, "commit": "0" * 40, "sources": [{"path": "case"}],
    "files": [{"name": "wqf_top.upf", "bytes": os.path.getsize(note),
               "sha256": hashlib.sha256(b"another text\n").hexdigest(), "from": "case"}]}, indent=1))

# layouts: an L die like the top's, one with the wrong top cell
for name, top in (("wrong_top.gds", "wqf_top_old"), ("l_die.gds", "wqf_top")):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    points = [db.Point(0, 0), db.Point(0, 60000), db.Point(23000, 60000), db.Point(23000, 36000),
              db.Point(40000, 36000), db.Point(40000, 0)]
    cell.shapes(layout.layer(235, 0)).insert(db.Polygon(points))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 40000, 36000))
    layout.write(os.path.join(out, name))

# abstract whose obstruction covers the notch
write("wqf_top_notch.lef", """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO wqf_top
  CLASS BLOCK ;
  SIZE 40 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10 0.1 10.024 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 1 2.6 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5 1 6.6 30 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 60 ;
  END
END wqf_top
END LIBRARY
""")
write("wqf_top_notch.v", "module wqf_top (clk);\n input clk;\nendmodule\n")

# timing views: the fast view carries the slow corner's clock-to-output
library = """library ({name}) {{
  time_unit : "1ps" ;
  cell (wqf_slice) {{
    pin (clk) {{ direction : input ; clock : true ; }}
    pin (q) {{
      direction : output ;
      timing () {{
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) {{
          values ("{delay}") ;
        }}
      }}
    }}
  }}
}}
"""
for corner, delay in (("slow", 350.0), ("typ", 270.0), ("fast", 350.0)):
    write(f"wqf_slice_{corner}.lib", library.format(name=f"wqf_slice_{corner}", delay=delay))
write("wqf_slice_ports.v", "module wqf_slice (clk, q);\n input clk;\n output q;\nendmodule\n")

# a small top: a slice output through a buffer into its clamp, and power intent
# that names a clamp enable the design does not have
folder = "upf"
write(f"{folder}/wqf_slice.lef", """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO wqf_slice
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 9.9 5 10 5.032 ;
    END
  END clk
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 9.9 6 10 6.032 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 1 10 1.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 2 10 2.3 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 10 10 ;
  END
END wqf_slice
END LIBRARY
""")
write(f"{folder}/wqf_slice_slow.lib", library.format(name="wqf_slice_slow", delay=350.0))
write(f"{folder}/wqf_top.v", """module wqf_top (clk, clamp, y);
 input clk;
 input clamp;
 output y;
 wire raw;
 wire buffered;
 wire pass;
 wqf_slice u_slice0 (.clk(clk), .q(raw));
 BUFx2_ASAP7_75t_R u_wire (.A(raw), .Y(buffered));
 INVx1_ASAP7_75t_R u_pass (.A(clamp), .Y(pass));
 AND2x2_ASAP7_75t_R u_clamp (.A(buffered), .B(pass), .Y(y));
endmodule
""")
write(f"{folder}/wqf_top.pg.v", """module wqf_top (clk, clamp, y, VDD, VDDS, VSS);
 input clk;
 input clamp;
 output y;
 inout VDD;
 inout VDDS;
 inout VSS;
 wire raw;
 wire buffered;
 wire pass;
 wqf_slice u_slice0 (.VDD(VDDS), .VSS(VSS), .clk(clk), .q(raw));
 BUFx2_ASAP7_75t_R u_wire (.VDD(VDD), .VSS(VSS), .A(raw), .Y(buffered));
 INVx1_ASAP7_75t_R u_pass (.VDD(VDD), .VSS(VSS), .A(clamp), .Y(pass));
 AND2x2_ASAP7_75t_R u_clamp (.VDD(VDD), .VSS(VSS), .A(buffered), .B(pass), .Y(y));
endmodule
""")
write(f"{folder}/wqf_top.upf", """upf_version 2.1
create_power_domain PD_AON -elements {.}
create_power_domain PD_SLICE -elements {u_slice0}
create_supply_port VDD
create_supply_port VDDS
create_supply_port VSS
create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDDS -primary_ground_net VSS
set_isolation iso_slice0 -domain PD_SLICE -elements {u_slice0} -applies_to outputs -clamp_value 0 \\
  -isolation_signal u_clamp0/enable -isolation_sense high -location parent
use_interface_cell iso_and -domain PD_SLICE -strategy {iso_slice0} -lib_cells {AND2x2_ASAP7_75t_R}
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDDS -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst case_pst -supplies {VDD VDDS VSS}
add_pst_state all_on -pst case_pst -state {ON ON GND}
add_pst_state slices_off -pst case_pst -state {ON OFF GND}
""")

# a small slice for the timing sessions: constraints with a port that does not
# exist, and sign-off figures far from what the views give
for variant, extra, slack in (("unmatched", "set_input_delay 100 -clock clk [get_ports missing_port]\n", "0.0100"),
                              ("disagree", "", "9.9000")):
    folder = f"timing_{variant}"
    write(f"{folder}/wqf_slice.v", """module wqf_slice (clk, d, q);
 input clk;
 input d;
 output q;
 wire first;
 wire inverted;
 DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(first));
 INVx1_ASAP7_75t_R u_invert (.A(first), .Y(inverted));
 DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(inverted), .QN(q));
endmodule
""")
    write(f"{folder}/wqf_slice_slow.spef", """*SPEF "ieee 1481-1999"
*DESIGN "wqf_slice"
*DATE "case"
*VENDOR "case"
*PROGRAM "case"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET first 0.001
*CONN
*I u_first:QN O
*I u_invert:A I
*CAP
1 u_invert:A 0.001
*END
""")
    write(f"{folder}/wqf_slice_func_slow.sdc", "# func at slow: SS cells, wqf_slice_slow.spef\n"
          "create_clock -name clk -period 1000 [get_ports clk]\n"
          "set_input_delay 100 -clock clk [get_ports d]\nset_output_delay 100 -clock clk [get_ports q]\n" + extra)
    for kind in ("setup", "hold"):
        write(f"{folder}/signoff/timing/func/SS/{kind}.rpt", f"Startpoint: case\n              {slack}   slack (MET)\n")

# per-corner constraints: the typical file is a copy of the slow one, and the
# fast one was not written
constraints = "# func at slow: SS cells, wqf_slice_slow.spef\ncreate_clock -name clk -period 1000 [get_ports clk]\n"
write("timing_corners/wqf_slice_func_slow.sdc", constraints)
write("timing_corners/wqf_slice_func_typ.sdc", constraints)

# IR map: a voltage file with an unreadable line
write("ir/wqf_top/layout/final.def", "VERSION 5.8 ;\nDESIGN wqf_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
      "DIEAREA ( 0 0 ) ( 40000 60000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
write("ir/wqf_top/ir/VDD.log", "Supply voltage   : 7.00e-01 V\nWorstcase IR drop: 1.00e-03 V\n")
write("ir/wqf_top/ir/VDD.voltage.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"
      "u_a,VDD,M1,1.0,2.0,0.699\nu_b,VDD,M1,3.0,four,0.698\n")
print(f"handoff_cases: bad inputs written to {out}")
