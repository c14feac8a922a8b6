#!/usr/bin/env python3
import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

SETTINGS = {
    "level": "case",
    "floorplan": {"utilization": 0.087, "utilization_tolerance": 0.01, "core_space": 1.08},
    "macros": {
        "halo": 2.0,
        "pin_side_halo": 6.0,
        "min_pin_clearance": 20.0,
        "rules": [{"master": "fakeregfile_128x64", "path": "u_bank", "edge": "west", "row": 0}],
    },
    "regions": [{"cells": r"enable_buffer", "under": r"u_bank"}],
    "pins": {
        "hor_layer": "M4",
        "ver_layer": "M5",
        "sides": [
            {"edge": "bottom", "ports": ["clk", "scan_*"]},
            {"edge": "top", "ports": ["data_*"]},
        ],
    },
    "grid": {"top_layer": "M6", "pin_layer": "M6"},
    "scan": {
        "chains": [{"in": "scan_in[0]", "out": "scan_out[0]", "clock": "clk"}],
        "enable": "scan_en",
        "not_last": [],
    },
    "routing": {"min_layer": "M2", "max_layer": "M6"},
}

FLOPS = 24


def good_case():
    components = {"u_bank": ("fakeregfile_128x64", "FIXED", 1080, 13000, "FN")}
    for index in range(FLOPS):
        components[f"flop_{index}"] = ("SDFHx1_ASAP7_75t_R", "PLACED", 16200 + (index % 8) * 4320,
                                       20250 + (index // 8) * 2700, "N")
    components["enable_buffer"] = ("BUFx2_ASAP7_75t_R", "PLACED", 4320, 5400, "N")
    components["tap_0"] = ("TAPCELL_ASAP7_75t_R", "FIXED", 1080, 1080, "N")

    pins = {
        "clk": ("INPUT", "SIGNAL", "M5", 10000, 0),
        "scan_en": ("INPUT", "SIGNAL", "M5", 12000, 0),
        "scan_in[0]": ("INPUT", "SIGNAL", "M5", 14000, 0),
        "scan_out[0]": ("OUTPUT", "SIGNAL", "M5", 16000, 0),
        "data_out": ("OUTPUT", "SIGNAL", "M5", 30000, 60000),
        "VDD": ("INOUT", "POWER", "M6", 30000, 5400),
        "VSS": ("INOUT", "GROUND", "M6", 30000, 8100),
    }

    nets = {
        "clk": [("PIN", "clk")] + [(f"flop_{index}", "CLK") for index in range(FLOPS)],
        "scan_en": [("PIN", "scan_en"), ("enable_buffer", "A")],
        "scan_en_tree": [("enable_buffer", "Y")] + [(f"flop_{index}", "SE") for index in range(FLOPS)],
        "scan_in_0": [("PIN", "scan_in[0]"), ("flop_0", "SI")],
    }
    for index in range(FLOPS - 1):
        nets[f"q_{index}"] = [(f"flop_{index}", "QN"), (f"flop_{index + 1}", "SI")]
    nets["q_last"] = [(f"flop_{FLOPS - 1}", "QN"), ("PIN", "scan_out[0]"), ("PIN", "data_out")]

    grid = [("M1", 1080, 1080, 58920, 1098), ("M5", 20000, 1080, 20120, 58920), ("M6", 1080, 5256, 58920, 5544)]
    return {"die": 60000, "components": components, "pins": pins, "nets": nets, "grid": grid}


def render(case):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {case['die']} {case['die']} ) ;",
        f"COMPONENTS {len(case['components'])} ;",
    ]
    for name, (master, status, x, y, orient) in case["components"].items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(case['pins'])} ;"]
    for name, (direction, use, layer, x, y) in case["pins"].items():
        special = " + SPECIAL" if use != "SIGNAL" else ""
        shape = "( -28000 -144 ) ( 28000 144 )" if use != "SIGNAL" else "( -12 0 ) ( 12 200 )"
        orient = "S" if y >= case["die"] else "N"
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}")
        lines.append(f"      + PORT + LAYER {layer} {shape} + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END PINS", "SPECIALNETS 2 ;"]
    for net in ("VDD", "VSS"):
        wires = " NEW ".join(f"{layer} 18 ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in case["grid"])
        lines.append(f"    - {net} ( PIN {net} ) + ROUTED {wires} + USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
    lines += ["END SPECIALNETS", f"NETS {len(case['nets'])} ;"]
    for name, connections in case["nets"].items():
        joined = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        lines.append(f"    - {name} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def bad_cases(good):
    cases = {}

    case = copy.deepcopy(good)
    case["nets"]["q_11"] = [("flop_11", "QN")]
    cases["bad_scan_open"] = (case, "scan chains")

    case = copy.deepcopy(good)
    case["pins"]["scan_en"] = ("INPUT", "SIGNAL", "M5", 12000, 60000)
    cases["bad_pin_side"] = (case, "pin sides")

    case = copy.deepcopy(good)
    case["components"]["flop_5"] = ("SDFHx1_ASAP7_75t_R", "PLACED", 10260, 20250, "N")
    cases["bad_keepout"] = (case, "keep-outs")

    case = copy.deepcopy(good)
    case["components"]["u_bank"] = ("fakeregfile_128x64", "FIXED", 1080, 13000, "N")
    cases["bad_orientation"] = (case, "macro orientation")

    case = copy.deepcopy(good)
    case["grid"].append(("M7", 30000, 1080, 30544, 58920))
    cases["bad_layers"] = (case, "routing layers")

    case = copy.deepcopy(good)
    case["components"]["flop_20"] = ("DFFHQNx1_ASAP7_75t_R", "PLACED", 33480, 25650, "N")
    cases["bad_plain_flop"] = (case, "scan chains")

    case = copy.deepcopy(good)
    case["components"]["enable_buffer"] = ("BUFx2_ASAP7_75t_R", "PLACED", 16200, 5400, "N")
    cases["bad_region"] = (case, "regions")

    case = copy.deepcopy(good)
    case["die"] = 70000
    case["pins"]["data_out"] = ("OUTPUT", "SIGNAL", "M5", 30000, 70000)
    cases["bad_utilization"] = (case, "utilization")
    return cases


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    good = good_case()
    expected = {"good": None}
    with open(os.path.join(out_dir, "good.def"), "w") as handle:
        handle.write(render(good))
    for name, (case, check) in bad_cases(good).items():
        with open(os.path.join(out_dir, f"{name}.def"), "w") as handle:
            handle.write(render(case))
        expected[name] = check
    with open(os.path.join(out_dir, "settings.json"), "w") as handle:
        json.dump(SETTINGS, handle, indent=2)
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=2)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else HERE)
