"""DEF and LEF reading for the layout checks"""

import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


def statements(text, section):
    """The statements of one DEF section, each as a list of tokens."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    found = []
    for chunk in body.split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ReadError(f"unparsed statement in {section}: {' '.join(tokens[:8])}")
        found.append(tokens[1:])
    return found


def unescape(name):
    return name.replace("\\", "")


class Design:
    """Placed design from a DEF: die, rows, components, pins, nets, blockages and supply wires."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise ReadError(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = row.groups()
            self.rows.append((int(x) / self.scale, int(y) / self.scale, int(count) * int(step) / self.scale))
        self.components = self._components(text)
        self.pins = self._pins(text)
        self.nets = self._nets(text)
        self.blockages = self._blockages(text)
        self.supply_wires = self._supply_wires(text)

    def _components(self, text):
        found = {}
        for tokens in statements(text, "COMPONENTS") or []:
            name, master = unescape(tokens[0]), tokens[1]
            status, x, y, orient = None, None, None, None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = token
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    if orient not in ORIENTATIONS:
                        raise ReadError(f"component {name}: unparsed orientation {orient}")
            found[name] = {"master": master, "status": status,
                           "x": None if x is None else x / self.scale,
                           "y": None if y is None else y / self.scale, "orient": orient}
        return found

    def _pins(self, text):
        found = {}
        for tokens in statements(text, "PINS") or []:
            name = unescape(tokens[0])
            pin = {"layer": None, "x": None, "y": None, "use": "SIGNAL", "direction": None}
            for index, token in enumerate(tokens):
                if token == "LAYER" and pin["layer"] is None:
                    pin["layer"] = tokens[index + 1]
                elif token in ("PLACED", "FIXED"):
                    pin["x"] = int(tokens[index + 2]) / self.scale
                    pin["y"] = int(tokens[index + 3]) / self.scale
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
            found[name] = pin
        return found

    def _nets(self, text):
        found = {}
        for tokens in statements(text, "NETS") or []:
            name = unescape(tokens[0])
            members = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                members.append((unescape(tokens[index + 1]), tokens[index + 2]))
                index += 4
            found[name] = members
        return found

    def _blockages(self, text):
        found = []
        for tokens in statements(text, "BLOCKAGES") or []:
            kind = tokens[0]
            layer = tokens[1] if kind == "LAYER" else None
            numbers = [int(token) / self.scale for token in tokens if re.fullmatch(r"-?\d+", token)]
            if len(numbers) < 4:
                raise ReadError(f"unparsed blockage {' '.join(tokens)}")
            found.append({"kind": kind, "layer": layer, "box": tuple(numbers[-4:])})
        return found

    def _supply_wires(self, text):
        """Boxes of supply wires as (net, layer, x0, y0, x1, y1); vias are left out."""
        found = []
        for tokens in statements(text, "SPECIALNETS") or []:
            net = tokens[0]
            index = 0
            while index < len(tokens):
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, width = tokens[index + 1], int(tokens[index + 2]) / self.scale
                    points = []
                    cursor = index + 3
                    while cursor < len(tokens) and tokens[cursor] not in ("NEW",):
                        if tokens[cursor] == "(":
                            x, y = tokens[cursor + 1], tokens[cursor + 2]
                            previous = points[-1] if points else (None, None)
                            x = previous[0] if x == "*" else int(x) / self.scale
                            y = previous[1] if y == "*" else int(y) / self.scale
                            points.append((x, y))
                            cursor += 4 if tokens[cursor + 3] == ")" else 5
                            continue
                        cursor += 1
                    # Special wires end at their points, so only their width widens them
                    for (xa, ya), (xb, yb) in zip(points, points[1:]):
                        half = width / 2
                        if ya == yb:
                            found.append((net, layer, min(xa, xb), ya - half, max(xa, xb), ya + half))
                        else:
                            found.append((net, layer, xa - half, min(ya, yb), xa + half, max(ya, yb)))
                    index = cursor
                    continue
                if tokens[index] == "RECT":
                    numbers = [int(token) / self.scale for token in tokens[index + 3:index + 9]
                               if re.fullmatch(r"-?\d+", token)]
                    found.append((net, tokens[index + 1], *numbers[:4]))
                    index += 9
                    continue
                index += 1
        return found

    def core(self):
        if not self.rows:
            raise ReadError("no rows")
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
        y1 = heights[-1] + pitch
        return x0, y0, x1, y1

    def box_of(self, name, masters):
        """Placed box of a component, from its master's size and orientation."""
        component = self.components[name]
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height


def read_lef_masters(paths):
    """Size, class and signal pin boxes of each LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = block.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[pin_name] = direction.group(1) if direction else "INPUT"
                boxes = [tuple(float(value) for value in rect.groups())
                         for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
                pins[pin_name] = boxes
            masters[name] = {"width": float(size.group(1)) if size else 0.0,
                             "height": float(size.group(2)) if size else 0.0,
                             "class": kind.group(1) if kind else "CORE", "pins": pins,
                             "directions": directions}
    return masters


def spare_cells(design, masters, prefix="spare_"):
    """Kind, cluster and use of every spare cell, by instance name.

    A gate or flop is used when an input is on a net other than its cluster's
    tie net, or when its output drives a load. A tie cell is used when its net
    reaches anything but the inputs of free spares. An input on no net is no
    use, and is listed in floating for the caller to judge.
    """
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net

    def is_load(member):
        instance, pin = member
        if instance == "PIN":
            return True
        return masters[design.components[instance]["master"]]["directions"].get(pin) != "OUTPUT"

    # Sort the spares by kind and cluster
    spares = {}
    for name, component in design.components.items():
        if not name.startswith(prefix):
            continue
        master = component["master"]
        kind = "tie" if master.startswith("TIE") else "flop" if master.startswith("SDFH") else "gate"
        directions = masters[master]["directions"]
        spares[name] = {"master": master, "kind": kind, "cluster": name.rsplit("_", 1)[0], "used": False,
                        "inputs": [pin for pin, direction in directions.items() if direction == "INPUT"],
                        "outputs": [pin for pin, direction in directions.items() if direction != "INPUT"]}

    # Find each cluster's tie net at its tie cell
    tie_nets = {}
    for name, spare in spares.items():
        if spare["kind"] == "tie":
            for pin in spare["outputs"]:
                if (name, pin) in net_of:
                    tie_nets[spare["cluster"]] = net_of[(name, pin)]

    # Judge the gates and flops, then the tie cells on what is left free
    free_inputs = set()
    for name, spare in spares.items():
        if spare["kind"] == "tie":
            continue
        tie_net = tie_nets.get(spare["cluster"])
        input_nets = [net_of.get((name, pin)) for pin in spare["inputs"]]
        spare["floating"] = [pin for pin, net in zip(spare["inputs"], input_nets) if net is None]
        spare["output_nets"] = [net_of[(name, pin)] for pin in spare["outputs"] if (name, pin) in net_of]
        off_tie = any(net is not None and net != tie_net for net in input_nets)
        driving = any(is_load(member) for net in spare["output_nets"]
                      for member in design.nets[net] if member[0] != name)
        spare["used"] = off_tie or driving
        if not spare["used"]:
            free_inputs.update((name, pin) for pin in spare["inputs"])
    for name, spare in spares.items():
        if spare["kind"] != "tie":
            continue
        spare["floating"] = []
        spare["output_nets"] = [net_of[(name, pin)] for pin in spare["outputs"] if (name, pin) in net_of]
        spare["used"] = any(member[0] != name and member not in free_inputs
                            for net in spare["output_nets"] for member in design.nets[net])
    return spares
