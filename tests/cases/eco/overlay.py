#!/usr/bin/env python3
import json
import sys


def overlay(base, change):
    for key, value in change.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            overlay(base[key], value)
        else:
            base[key] = value
    return base


settings = json.load(open(sys.argv[1]))
json.dump(overlay(settings, json.load(open(sys.argv[2]))), sys.stdout, indent=2)
print()
