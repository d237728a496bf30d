import json
import os
import re
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class RunError(Exception):
    pass


def _merge(into, more, path, where=""):
    for key, value in more.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            _merge(into[key], value, path, f"{where}{key}.")
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif key in into and key != "include":
            raise RunError(f"{path}: {where}{key} is set twice through include")
        else:
            into[key] = value


def read_config(path, seen=()):
    # included files add up, their paths taken from the project's root like sign-off's
    if path in seen:
        raise RunError(f"{path}: includes itself")
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except FileNotFoundError:
        raise RunError(f"missing configuration {path}")
    except tomllib.TOMLDecodeError as error:
        raise RunError(f"{path}: {error}")
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        _merge(config, read_config(name, seen + (path,)), path)
    return config


def design_clocks(config, path):
    name = config.get("design")
    if not name:
        raise RunError(f"{path}: no design file")
    try:
        with open(name) as stream:
            clocks = json.load(stream).get("clocks") or []
    except FileNotFoundError:
        raise RunError(f"missing design file {name}")
    found = {clock["port"]: float(clock["period_ns"]) for clock in clocks if "port" in clock and "period_ns" in clock}
    if not found:
        raise RunError(f"{name}: no clock with a port and period_ns")
    return found


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise RunError(f"missing report {path}")
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: {error}")
    return report


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise RunError(f"{folder}/report.json: no figure {name}")
    return float(value)


def read_instances(folder):
    # {instance: (cell, internal_w, switching_w, leakage_w, total_w)}
    path = os.path.join(folder, "power", "instances.tsv")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        raise RunError(f"missing {path}")
    if not lines or lines[0].split("\t") != columns:
        raise RunError(f"{path}: the header is not {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(columns):
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
        except ValueError:
            raise RunError(f"{path}:{number}: unreadable row {line[:80]!r}")
    if not rows:
        raise RunError(f"{path}: no instance")
    return rows


def read_activity(folder):
    # {pin or port: (toggles per second, duty)}, as the power session applies them
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        raise RunError(f"missing {path}")
    for number, line in enumerate(lines, 1):
        found = ACTIVITY.match(line)
        if found:
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                found = None
        if not found and line.startswith('set "::so::activity'):
            raise RunError(f"{path}:{number}: unreadable line {line[:80]!r}")
    if not activity:
        raise RunError(f"{path}: no activity")
    return activity
