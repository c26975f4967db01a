#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "views/make_afe_views.py"

# MACRO OUTLINE
WIDTH = 1000.0
HEIGHT = 1000.0

# Pins land on routing tracks and face their pads only for this placement, these track
# offsets and the pad positions, so change them together with flow/floorplan.tcl,
# flow/make_tracks.tcl and flow/pad.tcl.
ORIGIN_X = 1160.0
ORIGIN_Y = 360.0
TRACK_X_PITCH = 0.48
TRACK_Y_PITCH = 0.42
TRACK_Y_OFFSET = 0.0

# DIGITAL PINS
DIGITAL_PIN_WIDTH = 0.2
DIGITAL_PIN_DEPTH = 1.0
WEST_PIN_LAYER = "Metal3"
WEST_PIN_TOP = 994.0
WEST_PIN_TRACKS = 18
NORTH_PIN_LAYER = "Metal4"
NORTH_PIN_FIRST = 6.0
NORTH_PIN_TRACKS = 24

# ANALOG PINS
ANALOG_PIN_WIDTH = 2.0
ANALOG_PIN_DEPTH = 2.0
SOUTH_PIN_LAYER = "Metal2"
EAST_PIN_LAYER = "Metal3"
ANALOG_PAD_PITCH = 100.0
ANALOG_FIRST_PIN = 67.605  # padres of the first pad, 57.605 um into a pad at 10 um from the corner
SOUTH_ANALOG = ["avdd[0]", "avss[0]", "inp[0]", "inn[0]", "vcm[0]",
                "refp[0]", "refn[0]", "inp[1]", "inn[1]", "avss[2]"]
EAST_ANALOG = ["avdd[2]", "inp[2]", "inn[2]", "refp[1]", "refn[1]",
               "vcm[1]", "inp[3]", "inn[3]", "avss[1]", "avdd[1]"]

# DIGITAL SUPPLY PINS
# The digital interface of the AFE runs on the core supply. Its pins sit at the
# south-west corner, where the core ring's south side ends, away from the strips.
SUPPLY_PIN_LAYER = "TopMetal1"
SUPPLY_PINS = [("dvss", "GROUND", 4.0, 16.0), ("dvdd", "POWER", 24.0, 36.0)]
SUPPLY_PIN_DEPTH = 2.0
# The top metals keep clear of the corner where the feeds come in from the south.
SUPPLY_ENTRY_LAYERS = ["TopMetal1", "TopMetal2"]
SUPPLY_ENTRY_WIDTH = 40.0
SUPPLY_ENTRY_DEPTH = 5.0

# OBSTRUCTIONS
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_STRIP = 3.0
PIN_CLEARANCE = 1.0

# TIMING
CLOCK_TO_OUT_MIN = 0.0
CLOCK_TO_OUT_MAX = 3.3
SETUP = 3.3
HOLD = 0.0
MCLK_CAPACITANCE = 0.010
INPUT_CAPACITANCE = 0.005
OUTPUT_MAX_CAPACITANCE = 0.300
OUTPUT_SLEW_INTRINSIC = 0.060
OUTPUT_SLEW_PER_PF = 2.4
INPUT_GATE_AREA = 0.2
OUTPUT_DIFF_AREA = 0.6
LOAD_INDEX = [0.001, 0.005, 0.020, 0.050, 0.100, 0.200, 0.300]
CORNERS = [
    ("slow_1p08V_125C", 1.08, 125.0),
    ("typ_1p20V_25C", 1.20, 25.0),
    ("fast_1p32V_m40C", 1.32, -40.0),
]


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def fmt(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def west_pins():
    names = ([f"data_high[{bit}]" for bit in range(0, 4)]
             + [f"data_low[{bit}]" for bit in range(0, 4)]
             + [f"data_high[{bit}]" for bit in range(4, 8)]
             + [f"data_low[{bit}]" for bit in range(4, 8)])
    track_zero = snap(ORIGIN_Y, TRACK_Y_PITCH, TRACK_Y_OFFSET) - ORIGIN_Y
    top = snap(WEST_PIN_TOP, TRACK_Y_PITCH, track_zero)
    pitch = WEST_PIN_TRACKS * TRACK_Y_PITCH
    pins = []
    for index, name in enumerate(names):
        y = top - index * pitch
        half = DIGITAL_PIN_WIDTH / 2
        pins.append((name, WEST_PIN_LAYER, (0.0, y - half, DIGITAL_PIN_DEPTH, y + half)))
    return pins


def north_pins():
    names = (["mclk", "reset"]
             + [f"enable[{bit}]" for bit in range(8)]
             + [f"data_high[{bit}]" for bit in range(8, 12)]
             + [f"data_low[{bit}]" for bit in range(8, 12)]
             + [f"data_high[{bit}]" for bit in range(12, 16)]
             + [f"data_low[{bit}]" for bit in range(12, 16)])
    track_zero = snap(ORIGIN_X, TRACK_X_PITCH) - ORIGIN_X
    first = snap(NORTH_PIN_FIRST, TRACK_X_PITCH, track_zero)
    pitch = NORTH_PIN_TRACKS * TRACK_X_PITCH
    pins = []
    for index, name in enumerate(names):
        x = first + index * pitch
        half = DIGITAL_PIN_WIDTH / 2
        pins.append((name, NORTH_PIN_LAYER, (x - half, HEIGHT - DIGITAL_PIN_DEPTH, x + half, HEIGHT)))
    return pins


def analog_pins():
    pins = []
    half = ANALOG_PIN_WIDTH / 2
    for index, name in enumerate(SOUTH_ANALOG):
        x = ANALOG_FIRST_PIN + index * ANALOG_PAD_PITCH
        pins.append((name, SOUTH_PIN_LAYER, (x - half, 0.0, x + half, ANALOG_PIN_DEPTH)))
    for index, name in enumerate(EAST_ANALOG):
        y = ANALOG_FIRST_PIN + index * ANALOG_PAD_PITCH
        pins.append((name, EAST_PIN_LAYER, (WIDTH - ANALOG_PIN_DEPTH, y - half, WIDTH, y + half)))
    return pins


def supply_pins():
    return [(name, SUPPLY_PIN_LAYER, (x1, 0.0, x2, SUPPLY_PIN_DEPTH)) for name, _, x1, x2 in SUPPLY_PINS]


def direction(name):
    base = name.split("[")[0]
    if base in ("mclk", "enable", "reset"):
        return "INPUT"
    if base in ("data_high", "data_low"):
        return "OUTPUT"
    return "INOUT"


def edge_gaps(spans, low, high):
    pieces = []
    start = low
    for span_low, span_high in sorted(spans):
        end = span_low - PIN_CLEARANCE
        if end > start:
            pieces.append((start, end))
        start = max(start, span_high + PIN_CLEARANCE)
    if high > start:
        pieces.append((start, high))
    return pieces


def obstructions(pins):
    by_edge = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, (x1, y1, x2, y2) in pins:
        if x1 == 0.0:
            by_edge["west"].append((layer, (y1, y2)))
        elif x2 == WIDTH:
            by_edge["east"].append((layer, (y1, y2)))
        elif y1 == 0.0:
            by_edge["south"].append((layer, (x1, x2)))
        else:
            by_edge["north"].append((layer, (x1, x2)))

    shapes = {}
    for layer in OBS_LAYERS:
        west = [span for pin_layer, span in by_edge["west"] if pin_layer == layer]
        east = [span for pin_layer, span in by_edge["east"] if pin_layer == layer]
        south = [span for pin_layer, span in by_edge["south"] if pin_layer == layer]
        north = [span for pin_layer, span in by_edge["north"] if pin_layer == layer]
        x1 = EDGE_STRIP if west else 0.0
        x2 = WIDTH - EDGE_STRIP if east else WIDTH
        y1 = EDGE_STRIP if south else 0.0
        y2 = HEIGHT - EDGE_STRIP if north else HEIGHT
        rects = [(x1, y1, x2, y2)]
        if west:
            rects += [(0.0, low, x1, high) for low, high in edge_gaps(west, y1, y2)]
        if east:
            rects += [(x2, low, WIDTH, high) for low, high in edge_gaps(east, y1, y2)]
        if south:
            rects += [(low, 0.0, high, y1) for low, high in edge_gaps(south, 0.0, WIDTH)]
        if north:
            rects += [(low, y2, high, HEIGHT) for low, high in edge_gaps(north, 0.0, WIDTH)]
        if layer in SUPPLY_ENTRY_LAYERS:
            rects = supply_entry(rects)
        shapes[layer] = rects
    return shapes


def supply_entry(rects):
    trimmed = []
    for x1, y1, x2, y2 in rects:
        if x1 >= SUPPLY_ENTRY_WIDTH or y1 >= SUPPLY_ENTRY_DEPTH:
            trimmed.append((x1, y1, x2, y2))
            continue
        if x2 > SUPPLY_ENTRY_WIDTH:
            trimmed.append((SUPPLY_ENTRY_WIDTH, y1, x2, y2))
        if y2 > SUPPLY_ENTRY_DEPTH:
            trimmed.append((x1, SUPPLY_ENTRY_DEPTH, min(x2, SUPPLY_ENTRY_WIDTH), y2))
    return trimmed


def write_lef(pins, path):
    lines = [
        f"# Generated by {GENERATOR}, do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO dre_afe",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN dre_afe 0 0 ;",
        f"  SIZE {fmt(WIDTH)} BY {fmt(HEIGHT)} ;",
        "  SYMMETRY X Y R90 ;",
    ]
    supply_use = {name: use for name, use, _, _ in SUPPLY_PINS}
    for name, layer, rect in pins:
        pin_direction = direction(name)
        if name in supply_use:
            use = supply_use[name]
        elif name == "mclk":
            use = "CLOCK"
        elif pin_direction == "INOUT":
            use = "ANALOG"
        else:
            use = "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {pin_direction} ;", f"    USE {use} ;"]
        if pin_direction == "INPUT":
            lines.append(f"    ANTENNAGATEAREA {fmt(INPUT_GATE_AREA)} LAYER {layer} ;")
        elif pin_direction == "OUTPUT":
            lines.append(f"    ANTENNADIFFAREA {fmt(OUTPUT_DIFF_AREA)} LAYER {layer} ;")
        lines += [
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT " + " ".join(fmt(value) for value in rect) + " ;",
            "    END",
            f"  END {name}",
        ]
    lines.append("  OBS")
    for layer, rects in obstructions(pins).items():
        lines.append(f"    LAYER {layer} ;")
        for rect in rects:
            lines.append("      RECT " + " ".join(fmt(value) for value in rect) + " ;")
    lines += ["  END", "END dre_afe", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def liberty_table(name, values, indent):
    pad = " " * indent
    return [
        f"{pad}{name} (load_template) {{",
        f'{pad}  values ("{", ".join(fmt(value) for value in values)}") ;',
        f"{pad}}}",
    ]


def scalar(name, value, indent):
    pad = " " * indent
    return [f"{pad}{name} (scalar) {{", f'{pad}  values ("{fmt(value)}") ;', f"{pad}}}"]


def output_arc(delay, label, indent):
    pad = " " * indent
    slews = [OUTPUT_SLEW_INTRINSIC + OUTPUT_SLEW_PER_PF * load for load in LOAD_INDEX]
    lines = [f"{pad}timing () {{", f'{pad}  related_pin : "mclk" ;', f"{pad}  timing_type : rising_edge ;",
             f'{pad}  sdf_cond : "{label}" ;']
    lines += liberty_table("cell_rise", [delay] * len(LOAD_INDEX), indent + 2)
    lines += liberty_table("cell_fall", [delay] * len(LOAD_INDEX), indent + 2)
    lines += liberty_table("rise_transition", slews, indent + 2)
    lines += liberty_table("fall_transition", slews, indent + 2)
    lines.append(f"{pad}}}")
    return lines


def constraint_arc(kind, value, indent):
    pad = " " * indent
    lines = [f"{pad}timing () {{", f'{pad}  related_pin : "mclk" ;', f"{pad}  timing_type : {kind}_rising ;"]
    lines += scalar("rise_constraint", value, indent + 2)
    lines += scalar("fall_constraint", value, indent + 2)
    lines.append(f"{pad}}}")
    return lines


def write_liberty(corner, voltage, temperature, path):
    library = f"dre_afe_{corner}"
    lines = [
        f"/* Generated by {GENERATOR}, do not edit. */",
        f"library ({library}) {{",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ns\" ;",
        "  voltage_unit : \"1V\" ;",
        "  current_unit : \"1uA\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;",
        "  leakage_power_unit : \"1nW\" ;",
        "  capacitive_load_unit (1, pf) ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {fmt(voltage)} ;",
        f"  nom_temperature : {fmt(temperature)} ;",
        f"  operating_conditions ({corner}) {{",
        "    process : 1 ;",
        f"    voltage : {fmt(voltage)} ;",
        f"    temperature : {fmt(temperature)} ;",
        "  }",
        f"  default_operating_conditions : {corner} ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 30 ;",
        "  slew_upper_threshold_pct_rise : 70 ;",
        "  slew_lower_threshold_pct_fall : 30 ;",
        "  slew_upper_threshold_pct_fall : 70 ;",
        "  slew_derate_from_library : 1 ;",
        "  default_max_transition : 1 ;",
        "  lu_table_template (load_template) {",
        "    variable_1 : total_output_net_capacitance ;",
        f'    index_1 ("{", ".join(fmt(value) for value in LOAD_INDEX)}") ;',
        "  }",
        "  type (bus16) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 16 ;",
        "    bit_from : 15 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "  type (bus8) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 8 ;",
        "    bit_from : 7 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "  type (bus4) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 4 ;",
        "    bit_from : 3 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "  type (bus3) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 3 ;",
        "    bit_from : 2 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "  type (bus2) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 2 ;",
        "    bit_from : 1 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "  cell (dre_afe) {",
        f"    area : {fmt(WIDTH * HEIGHT)} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    interface_timing : true ;",
        "    cell_leakage_power : 0 ;",
        "    pin (mclk) {",
        "      direction : input ;",
        "      clock : true ;",
        f"      capacitance : {fmt(MCLK_CAPACITANCE)} ;",
        "    }",
        "    pin (reset) {",
        "      direction : input ;",
        f"      capacitance : {fmt(INPUT_CAPACITANCE)} ;",
    ]
    lines += constraint_arc("setup", SETUP, 6)
    lines += constraint_arc("hold", HOLD, 6)
    lines += [
        "    }",
        "    bus (enable) {",
        "      bus_type : bus8 ;",
        "      direction : input ;",
        f"      capacitance : {fmt(INPUT_CAPACITANCE)} ;",
    ]
    lines += constraint_arc("setup", SETUP, 6)
    lines += constraint_arc("hold", HOLD, 6)
    lines.append("    }")
    for bus in ("data_high", "data_low"):
        lines += [
            f"    bus ({bus}) {{",
            "      bus_type : bus16 ;",
            "      direction : output ;",
            f"      max_capacitance : {fmt(OUTPUT_MAX_CAPACITANCE)} ;",
        ]
        # The timer merges arcs of one pin pair unless their sdf_cond differs, so the
        # late and early arcs carry distinct labels. Setup then takes the late arc and hold the early one.
        lines += output_arc(CLOCK_TO_OUT_MAX, "late", 6)
        lines += output_arc(CLOCK_TO_OUT_MIN, "early", 6)
        lines.append("    }")
    for bus, bus_type in (("inp", "bus4"), ("inn", "bus4"), ("refp", "bus2"), ("refn", "bus2"),
                          ("vcm", "bus2"), ("avdd", "bus3"), ("avss", "bus3")):
        lines += [
            f"    bus ({bus}) {{",
            f"      bus_type : {bus_type} ;",
            "      direction : inout ;",
            "    }",
        ]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    pins = west_pins() + north_pins() + analog_pins() + supply_pins()
    write_lef(pins, os.path.join(HERE, "dre_afe.lef"))
    for corner, voltage, temperature in CORNERS:
        write_liberty(corner, voltage, temperature, os.path.join(HERE, f"dre_afe_{corner}.lib"))


if __name__ == "__main__":
    main()
