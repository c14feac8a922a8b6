{
  "ports": {
    "fec_side": ["apr_*", "ext_*"]
  },
  "pins": {
    "ports": ["ext_*"],
    "edge": "top",
    "from": 0.84,
    "to": 1.0,
    "corner": 2.0,
    "pitch": 0.5725,
    "order": "east_to_west",
    "layer": "M5",
    "strap_clearance": 0.084,
    "max_shift_tracks": 5
  },
  "runs": {
    "inverter_reach": 10.0,
    "inverters": ["INVx3", "INVx2"],
    "repeater": "BUFx12f",
    "vt": "SL",
    "inverter_stage": 30.0,
    "repeater_stage": 110.0,
    "layers": "M4-M7",
    "max_displacement": 20.0
  },
  "hold_buffers": {
    "ports": ["apr_valid", "apr_llr[*]"],
    "cells": "^hold",
    "setup_margin_ps": 15.0,
    "hold_margin_ps": 10.0,
    "hold_allowance_ps": 1.0,
    "long_wire_ratio": 1.25,
    "long_input_um": 20.0
  },
  "fill": {
    "window_x": 4.0,
    "window_y": 1.0
  },
  "clock": {
    "arrival_tolerance_ps": 1.0
  },
  "count": {
    "share": 0.02
  }
}
