import os
import sys

CAP_UNITS_FF = {"FF": 1.0, "PF": 1000.0}
RES_UNITS_OHM = {"OHM": 1.0, "KOHM": 1000.0}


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


def read_spef_parts(path):
    """Coupling capacitance in fF and summed resistance in ohms of each net, by unescaped net name."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    names = {}
    parts = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                cap_unit = float(fields[1]) * CAP_UNITS_FF[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                if fields[2].upper() not in RES_UNITS_OHM:
                    raise DataError(f"{path}: unknown resistance unit {fields[2]}")
                res_unit = float(fields[1]) * RES_UNITS_OHM[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = [0.0, 0.0]
                parts[names.get(fields[1], net_name(fields[1]))] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    current[0] += float(fields[3])
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise DataError(f"{path}: cannot read {line.strip()}")
                current[1] += float(fields[3])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = net_name(name.strip())
            elif section == "map" and line.strip():
                section = None
    if cap_unit is None or res_unit is None:
        raise DataError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not parts:
        raise DataError(f"{path}: no nets")
    return {name: (coupling * cap_unit, resistance * res_unit) for name, (coupling, resistance) in parts.items()}


def read_net_pins(path):
    """The pins of each net, as a set of instance/pin and port names."""
    if not os.path.isfile(path):
        raise DataError(f"cannot read {path}")
    pins = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields:
                pins[net_name(fields[0])] = frozenset(net_name(pin) for pin in fields[1:])
    if not pins:
        raise DataError(f"{path}: no nets")
    return pins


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
