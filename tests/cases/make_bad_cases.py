# ============================================================================
# make_bad_cases.py    Bad layouts for the final-layout checks
# ============================================================================

# Writes the bad case of the padding, reserved-track, clock-trunk,
# clock-tree and SRAM slew checks as DEF into the folder given, where make
# checks-bad reads them. Each case holds one fault of each kind that its check reports.

import os
import sys

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def header(die):
    return ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pma_rx ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]


def components(cells):
    lines = [f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y, orient, status in cells:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    return lines + ["END COMPONENTS"]


def pins(ports):
    lines = [f"PINS {len(ports)} ;"]
    for name, layer, half_x, half_y, x, y in ports:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( -{half_x} -{half_y} ) ( {half_x} {half_y} )",
                  f"        + PLACED ( {x} {y} ) N ;"]
    return lines + ["END PINS"]


def nets(entries):
    lines = [f"NETS {len(entries)} ;"]
    for name, connections, wiring in entries:
        terms = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        text = f"    - {name} {terms}".rstrip()
        if not wiring:
            lines.append(text + " ;")
            continue
        lines.append(text)
        for index, segment in enumerate(wiring):
            lead = "      + ROUTED " if index == 0 else "      NEW "
            end = " ;" if index == len(wiring) - 1 else ""
            lines.append(lead + segment + end)
    return lines + ["END NETS"]


# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# Three misses: a padded cell abutting a tap, a conb_1 abutting an inverter
# and a scan flop abutting a flop. Fill and decap beside a padded cell are
# allowed.
def padding_case():
    rows = [f"ROW ROW_{k} unithd 5520 {5440 + 2720 * k} {'N' if k % 2 == 0 else 'FS'} DO 150 BY 1 STEP 460 0 ;"
            for k in range(6)]
    placed = [
        ("u_tap_0", "tapvpwrvgnd_1", 5520, 0), ("u_dense_0", "a2111o_1", 5980, 0), ("u_inv_0", "inv_1", 10580, 0),
        ("u_fill_1", "fill_1", 5520, 1), ("u_dense_1", "a2111o_1", 5980, 1), ("u_decap_1", "decap_3", 10120, 1),
        ("u_buf_1", "buf_1", 11500, 1),
        ("u_tie_2", "conb_1", 20240, 2), ("u_inv_2", "inv_1", 21620, 2),
        ("u_buf_3", "buf_1", 5520, 3), ("u_dense_3a", "a2111o_1", 20240, 3), ("u_dense_3b", "a2111o_1", 24840, 3),
        ("u_scan_4", "sdfxtp_1", 30360, 4), ("u_flop_4", "dfxtp_1", 40020, 4),
        ("u_dense_5", "a2111o_1", 5520, 5),
    ]
    cells = [(name, "sky130_fd_sc_hd__" + master, x, 5440 + 2720 * row, "N" if row % 2 == 0 else "FS", "PLACED")
             for name, master, x, row in placed]
    return header((80000, 30000)) + rows + components(cells)


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Eight misses: two wires, a via3 pad, a wire leaving the SRAM, a strap,
# fill, a port and a cell's met4 within 0.45 um of a reserved track. The
# wire midway, the one 0.6 um from a track and the one inside the SRAM pass.
def reserved_tracks_case():
    cells = [("u_sram", SRAM, 100000, 100000, "N", "FIXED"),
             ("u_blocker", "met4_blocker", 25000, 20000, "N", "FIXED")]
    ports = [("ring_sdi", "met4", 150, 500, 22540, 699500), ("ring_upd", "met4", 150, 500, 24380, 699500)]
    special = ["SPECIALNETS 1 ;",
               "    - VPWR + USE POWER",
               "      + ROUTED met4 1600 + SHAPE STRIPE ( 9660 2000 ) ( 9660 38000 )",
               "      NEW met4 1600 + SHAPE STRIPE ( 19000 2000 ) ( 19000 38000 ) ;",
               "END SPECIALNETS"]
    wires = [("ring_sdi", [("PIN", "ring_sdi")], []), ("ring_upd", [("PIN", "ring_upd")], []),
             ("n_on_track", [], ["met4 ( 11500 5000 ) ( * 30000 )"]),
             ("n_midway", [], ["met4 ( 13340 5000 ) ( * 30000 )"]),
             ("n_abutting", [], ["met4 ( 12100 40000 ) ( * 60000 )"]),
             ("n_close", [], ["met4 ( 12000 70000 ) ( * 90000 )"]),
             ("n_via", [], ["met3 ( 14000 10000 ) ( 15180 * ) M3M4_PR"]),
             ("n_in_sram", [], ["met4 ( 103500 150000 ) ( * 300000 )"]),
             ("n_leaving_sram", [], ["met4 ( 103500 50000 ) ( * 150000 )"])]
    fills = ["FILLS 1 ;", "    - LAYER met4 RECT ( 33000 5000 ) ( 34000 30000 ) ;", "END FILLS"]
    return header((700000, 700000)) + components(cells) + pins(ports) + special + nets(wires) + fills


# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Three misses: a met2 run, a via and a met1 run on the trunk away from its
# pins. The access at the pins and the leaf and SRAM nets pass.
def clock_trunks_case():
    cells = [("u_root", "sky130_fd_sc_hd__clkbuf_4", 20240, 10880, "N", "PLACED"),
             ("u_leaf", "sky130_fd_sc_hd__clkbuf_4", 200100, 10880, "N", "PLACED"),
             ("u_flop", "sky130_fd_sc_hd__dfxtp_1", 300380, 10880, "N", "PLACED"),
             ("u_sram_buf", "sky130_fd_sc_hd__clkbuf_4", 420060, 10880, "N", "PLACED"),
             ("u_sram", SRAM, 400000, 100000, "N", "FIXED")]
    ports = [("clk_sym", "met3", 400, 150, 400, 11920)]
    wires = [
        ("clk_sym", [("PIN", "clk_sym"), ("u_root", "A")],
         ["met3 ( 400 11920 ) ( 20840 * ) M2M3_PR", "met2 ( 20840 11920 ) M1M2_PR", "met1 ( 20840 11920 ) L1M1_PR_M"]),
        ("trunk_0", [("u_root", "X"), ("u_leaf", "A"), ("u_sram_buf", "A")],
         ["met1 ( 22500 12000 ) ( 23000 * )", "met1 ( 22500 12000 ) L1M1_PR_M",
          "met2 ( 22500 12000 ) ( 200700 * ) M1M2_PR", "met1 ( 200700 12000 ) L1M1_PR_M",
          "met1 ( 22500 12000 ) M1M2_PR", "met2 ( 22500 12000 ) M2M3_PR",
          "met3 ( 22500 12000 ) ( 420700 * ) M2M3_PR", "met2 ( 420700 12000 ) M1M2_PR",
          "met1 ( 420700 12000 ) L1M1_PR_M", "met2 ( 100000 12000 ) M1M2_PR", "met1 ( 100000 12000 ) ( * 14000 )"]),
        ("leaf_0", [("u_leaf", "X"), ("u_flop", "CLK")], ["met2 ( 202000 12000 ) ( 300600 * )"]),
        ("sram_clk", [("u_sram_buf", "X"), ("u_sram", "clk0"), ("u_sram", "clk1")],
         ["met2 ( 422000 12000 ) ( * 60000 )"]),
    ]
    return header((900000, 600000)) + components(cells) + pins(ports) + nets(wires)


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Two misses: insertion delay and skew over their caps, from a chain of 16
# clkbuf_1 between the near flop and SRAM pin and the far ones.
def clock_tree_case():
    stages = 16
    cells = [("u_near", "sky130_fd_sc_hd__dfxtp_1", 20240, 540560, "N", "PLACED"),
             ("u_sram", SRAM, 550000, 100000, "N", "FIXED")]
    cells += [(f"u_delay_{k}", "sky130_fd_sc_hd__clkbuf_1", 40020 + 60260 * k, 540560, "N", "PLACED")
              for k in range(stages)]
    cells.append(("u_far", "sky130_fd_sc_hd__dfxtp_1", 40020 + 60260 * stages, 540560, "N", "PLACED"))
    ports = [("clk_sym", "met3", 400, 150, 400, 541920)]
    wires = [("clk_sym", [("PIN", "clk_sym"), ("u_near", "CLK"), ("u_delay_0", "A"), ("u_sram", "clk1")], [])]
    wires += [(f"delay_{k}", [(f"u_delay_{k}", "X"), (f"u_delay_{k + 1}", "A")], []) for k in range(stages - 1)]
    wires.append((f"delay_{stages - 1}", [(f"u_delay_{stages - 1}", "X"), ("u_far", "CLK"), ("u_sram", "clk0")], []))
    return header((1100000, 600000)) + components(cells) + pins(ports) + nets(wires)


# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------

# Two misses: din0[0] driven by a buf_1 about 700 um away, and csb0 left
# open. addr0[0] has a buf_8 beside its pin, and the other inputs share a
# tie cell, which does not switch.
def sram_slew_case():
    cells = [("u_sram", SRAM, 550000, 100000, "N", "FIXED"),
             ("u_near", "sky130_fd_sc_hd__buf_8", 624000, 92480, "N", "PLACED"),
             ("u_far", "sky130_fd_sc_hd__buf_1", 20240, 10880, "N", "PLACED"),
             ("u_tie", "sky130_fd_sc_hd__conb_1", 560000, 92480, "N", "PLACED")]
    ports = [("data_in", "met3", 400, 150, 400, 11920)]
    tied = [f"din0[{bit}]" for bit in range(1, 32)] + [f"addr0[{bit}]" for bit in range(1, 8)]
    tied += [f"addr1[{bit}]" for bit in range(8)] + [f"wmask0[{bit}]" for bit in range(4)] + ["csb1", "web0"]
    wires = [("data_in", [("PIN", "data_in"), ("u_near", "A"), ("u_far", "A")], []),
             ("near", [("u_near", "X"), ("u_sram", "addr0[0]")], []),
             ("far", [("u_far", "X"), ("u_sram", "din0[0]")], []),
             ("tied", [("u_tie", "LO")] + [("u_sram", pin) for pin in tied], [])]
    return header((1100000, 600000)) + components(cells) + pins(ports) + nets(wires)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, build in (("padding_bad", padding_case), ("reserved_tracks_bad", reserved_tracks_case),
                    ("clock_trunks_bad", clock_trunks_case), ("clock_tree_bad", clock_tree_case),
                    ("sram_slew_bad", sram_slew_case)):
    with open(os.path.join(folder, name + ".def"), "w") as out:
        out.write("\n".join(build() + ["END DESIGN"]) + "\n")
