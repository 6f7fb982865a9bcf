# Flat netlist reader

import glob
import os
import re

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
MODULE_PORT = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg))?(?:\s*\[[^\]]+\])?\s*(.+)$", re.S)


def net_name(text):
    """Normalise a net as written in a connection or assignment."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+\[", "[", text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.read(path)

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.top, body = modules[0]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            match = PORT.match(statement)
            if match:
                direction, high, low, names = match.groups()
                bits = []
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        bits.append(name)
                    else:
                        first, last = sorted((int(high), int(low)))
                        bits.extend(f"{name}[{bit}]" for bit in range(first, last + 1))
                target = self.inputs if direction == "input" else self.outputs
                target.update(bits)
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement.strip()[:120]}")
            master, name, pins = match.groups()
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
            self.instances[net_name(name)] = (master, connections)


def port_directions(files):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in files:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        for name, header, body in re.findall(
                r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = set()
            for statement in re.findall(r"\b(?:output|input|inout)\b[^;]*", body):
                match = MODULE_PORT.match(statement)
                if match and match.group(1) == "output":
                    pins.update(net_name(pin) for pin in match.group(2).split(","))
            for pin in re.findall(r"\boutput\b(?:\s+(?:wire|reg))?(?:\s*\[[^\]]+\])?\s*(\w+)", header):
                pins.add(pin)
            outputs[name] = pins
    return outputs


def model_files(flow_home, models):
    """The kit's cell models and the project's memory models."""
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    kit = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not kit:
        raise FileNotFoundError(f"no cell models under {flow_home}")
    return kit + [os.path.join(folder, "empty.v")] + sorted(glob.glob(os.path.join(models, "*.v")))


def drivers(netlist, outputs):
    """Map each net to the instance and pin that drive it."""
    driven = {}
    for name, (master, connections) in netlist.instances.items():
        if master not in outputs:
            base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", master)
            if base not in outputs:
                raise ValueError(f"no model gives the pins of {master} ({name})")
            outputs[master] = outputs[base]
        for pin, net in connections.items():
            if pin in outputs[master] and net:
                if net in driven:
                    raise ValueError(f"net {net} has two drivers: {driven[net]} and {(name, pin)}")
                driven[net] = (name, pin)
    return driven
