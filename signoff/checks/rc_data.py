import os
import sys

CAP_UNITS_FF = {"FF": 1.0, "PF": 1000.0}


class DataError(Exception):
    pass


def net_name(name):
    return name.replace("\\", "")


def read_spef_caps(path):
    """Total capacitance of each net in fF, by unescaped net name."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1])
                if fields[2].upper() not in CAP_UNITS_FF:
                    raise DataError(f"{path}: unknown capacitance unit {fields[2]}")
                unit = scale * CAP_UNITS_FF[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = net_name(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise DataError(f"{path}: cannot read {line.strip()}")
                caps[names.get(fields[1], net_name(fields[1]))] = float(fields[2])
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if unit is None:
        raise DataError(f"{path}: no *C_UNIT line")
    if not caps:
        raise DataError(f"{path}: no nets")
    return {name: cap * unit for name, cap in caps.items()}


def read_lengths(path):
    """Total wire length of each net in um, from report_wire_length's file."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if "net" not in header or "total_wl" not in header:
            raise DataError(f"{path}: unexpected header {' '.join(header)}")
        column = header.index("total_wl")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < len(header):
                raise DataError(f"{path}: cannot read {line.strip()}")
            lengths[net_name(fields[1])] = float(fields[column])
    if not lengths:
        raise DataError(f"{path}: no nets")
    return lengths


def read_pin_counts(path):
    """Number of pins of each net, from report_wire_length's file."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    pins = {}
    with open(path) as report:
        header = report.readline().split()
        if "#pins" not in header:
            raise DataError(f"{path}: no #pins column in {' '.join(header)}")
        column = header.index("#pins")
        for line in report:
            fields = line.split()
            if fields:
                pins[net_name(fields[1])] = int(fields[column])
    return pins


def read_layer_lengths(path, layers):
    """Wire length of each net on each of the layers in um, from report_wire_length -verbose."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        columns = []
        for layer in layers:
            if f"{layer}_wl" not in header:
                raise DataError(f"{path}: no column {layer}_wl in {' '.join(header)}")
            columns.append(header.index(f"{layer}_wl"))
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < len(header):
                raise DataError(f"{path}: cannot read {line.strip()}")
            lengths[net_name(fields[1])] = [float(fields[column]) for column in columns]
    if not lengths:
        raise DataError(f"{path}: no nets")
    return lengths


def long_nets(lengths, extracted, minimum_um):
    return sorted(name for name, length in lengths.items()
                  if length > minimum_um and extracted.get(name, 0.0) > 0.0)


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)
