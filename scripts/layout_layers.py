"""layout_layers.py: the metal of a DEF, layer by layer, read in one pass.

Used by layout_digest.py (--write-metal, --compare-metal, --move-segment, --layer-changes).

What is read
  NETS         regular wiring: segments, vias, RECT patches and VIRTUAL connections of each net
  SPECIALNETS  special wiring (the power grid): segments with their width, vias (also arrays with
               DO/BY/STEP), + RECT, + POLYGON and + VIA shapes, each with its SHAPE type
  FILLS        metal and via fill from density fill, if the DEF has the section (fill cells are
               components and stay out of this digest)
  VIAS         the DEF's own vias: their layers (from + LAYERS or from their RECT/POLYGON shapes),
               and a hash of their definition that goes into every instance of them
  TRACKS       the routing pitch of each layer, for --move-segment
The technology LEF gives the layers of the vias the DEF does not define (L1M1_PR, M1M2_PR, ...)
and the order of the layers from the bottom up: $TECH_LEF, or the platform's sky130_fd_sc_hd.tlef
under $FLOW_HOME (default /opt/orfs/flow). Only the layers of its vias are taken from it, not
their shapes, so the digest is of the DEF alone.

What is counted where: each item below is one shape, counted on the layers named.
  wire     a segment between two consecutive points of a path, on the layer of its statement.
           Its key holds the two end points with their extension as written ("-" when none),
           in a fixed order (a segment written backwards is the same segment), and what gives it
           its width: for a regular net its NONDEFAULTRULE, TAPER/TAPERRULE; for a special net the
           width as written and its SHAPE type; STYLE and MASK where written. A path of n points
           is n-1 wires; '*' coordinates are resolved.
  via      a via placed at a point, counted once on EACH layer of the via: its bottom metal, its
           cut layer and its top metal (L1M1_PR: li1, mcon and met1; M3M4_PR: met3, via3 and met4).
           Its key holds the via's name, place, orientation and mask; a via of the DEF's VIAS
           section also the hash of its definition. A via array of special wiring (DO .. BY ..
           STEP ..) is one shape on each layer, its array in the key. A via with several cuts is
           still one shape on the cut layer.
  rect     a RECT patch of regular wiring (made absolute from the point it follows), a + RECT or
           + POLYGON of special wiring, a RECT or POLYGON of FILLS: on its own layer.
  virtual  a VIRTUAL connection of regular wiring, on the layer of its statement (no metal, but
           a change of it is a change of the routing).
  point    a path of a single point with nothing after it, on the layer of its statement.
Every shape belongs to its net: the key of a shape is prefixed by "N name" (regular net),
"S name" (special net) or "F FILLS" (fill). Not counted: the routing status (ROUTED, FIXED,
COVER, NOSHIELD), the connections of a net, USE/SOURCE/WEIGHT/PROPERTY and such attributes.

Digests
  net digest    per net and layer: sha256 of the net's sorted shape keys on that layer, so the
                order of the segments in a net does not matter.
  layer digest  sha256 of the sorted "net digest" lines of all nets on the layer, so the order
                of the nets does not matter; and per group of nets (by a hash of the net's name)
                the same over the nets of the group, to tell where a difference is.

Anything inside the sections read that this reader does not understand stops it with an error:
a check that cannot run fails.
"""

import hashlib
import os
import sys

LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
GROUPS = 64


class DefError(Exception):
    pass


def tech_lef_path():
    path = os.environ.get("TECH_LEF")
    if path:
        return path
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef")


def tech_vias(path=None):
    """name -> layers of each fixed VIA of the technology LEF, in the order of the LEF"""
    path = path or tech_lef_path()
    vias = {}
    order = []
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read the technology LEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2 and line[0] == "L":
                order.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                vias[current] = []
            elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current:
                if not vias[current]:
                    raise DefError(f"via {current} of {path} has no layers")
                current = None
            elif current is not None and words[0] == "LAYER" and len(words) >= 2:
                if words[1] not in vias[current]:
                    vias[current].append(words[1])
            elif current is not None and words[0] == "LAYERS":
                # a generated via of LEF 5.6: LAYERS bottom cut top ;
                vias[current].extend(word for word in words[1:4] if word != ";")
    if not vias:
        raise DefError(f"the technology LEF {path} has no vias")
    STACK.update({layer: index for index, layer in enumerate(order)})
    return {name: (stacked(layers), "") for name, layers in vias.items()}


# the order of the layers from the bottom up: the technology LEF's, or else the list above
STACK = {layer: index for index, layer in enumerate(LAYERS)}


def stacked(layers):
    """the layers of a via from the bottom up"""
    return tuple(sorted(layers, key=lambda layer: STACK.get(layer, len(STACK))))


def group(netkey):
    return int(hashlib.sha256(netkey.encode()).hexdigest()[:4], 16) % GROUPS


def net_digest(keys):
    keys.sort()
    return hashlib.sha256(("\n".join(keys) + "\n").encode()).hexdigest()


class Reader:
    """One pass over a DEF. For each net (regular, special, and the fill as one net), at its end,
    on_net(netkey, {layer: [shape keys]}) is called; the lists are the net's shapes."""

    def __init__(self, path, on_net, tech=None):
        self.path = path
        self.on_net = on_net
        self.tech = tech if tech is not None else tech_vias()
        self.vias = dict(self.tech)      # name -> (layers, definition hash)
        self.tracks = {}                 # (layer, "X"/"Y") -> (start, count, step)
        self.sections = {}               # section -> count in its header
        self.die = None
        self.design = None
        self.lineno = 0
        self.line = ""

    # --- errors

    def fail(self, why):
        raise DefError(f"{self.path}:{self.lineno}: {why}: {self.line.strip()[:200]}")

    # --- the file

    def run(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise DefError(f"cannot read {self.path}: {error}")
        with handle:
            lineno = 0
            for line in handle:
                lineno += 1
                if line[:1] in (" ", "\t", "\n"):
                    continue
                words = line.split()
                if not words:
                    continue
                head = words[0]
                self.lineno, self.line = lineno, line
                if head == "TRACKS":
                    self.read_tracks(words)
                elif head == "DIEAREA":
                    self.die = " ".join(words)
                elif head == "DESIGN":
                    self.design = words[1] if len(words) > 1 else None
                elif head == "VIAS":
                    lineno = self.read_vias(handle, lineno, words)
                elif head in ("NETS", "SPECIALNETS"):
                    lineno = self.read_nets(handle, lineno, words, head == "SPECIALNETS")
                elif head == "FILLS":
                    lineno = self.read_fills(handle, lineno, words)
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    self.sections["END DESIGN"] = 1
        if "END DESIGN" not in self.sections:
            raise DefError(f"{self.path} ends before END DESIGN: cut short?")
        for section in ("NETS", "SPECIALNETS"):
            if section not in self.sections:
                raise DefError(f"{self.path} has no {section} section")
        return self

    def section_header(self, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            self.fail(f"unparsed {words[0]} header")
        if words[0] in self.sections:
            self.fail(f"a second {words[0]} section")
        self.sections[words[0]] = int(words[1])

    def read_tracks(self, words):
        # TRACKS [mask] {X|Y} start DO count STEP step [MASK n [SAMEMASK]] [LAYER name ...] ;
        try:
            at = 1
            if words[at] not in ("X", "Y"):
                at += 1
            axis, start, count, step = words[at], int(words[at + 1]), int(words[at + 3]), int(words[at + 5])
            if words[at + 2] != "DO" or words[at + 4] != "STEP" or axis not in ("X", "Y"):
                raise ValueError
            layers = words[words.index("LAYER") + 1:-1] if "LAYER" in words else []
        except (ValueError, IndexError):
            self.fail("unparsed TRACKS")
        for layer in layers:
            self.tracks.setdefault((layer, axis), (start, count, step))

    def statements(self, handle, lineno, section):
        """the statements of a small section as token lists, up to its END"""
        tokens = []
        for line in handle:
            lineno += 1
            self.lineno, self.line = lineno, line
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                if len(words) < 2 or words[1] != section or tokens:
                    self.fail(f"unparsed end of {section}")
                return lineno
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
        raise DefError(f"{self.path}: {section} has no END")

    # --- VIAS

    def read_vias(self, handle, lineno, words):
        self.section_header(words)
        count = 0
        iterator = self.statements(handle, lineno, "VIAS")
        try:
            while True:
                tokens = next(iterator)
                count += 1
                if len(tokens) < 2 or tokens[0] != "-":
                    self.fail("unparsed via definition")
                name = tokens[1]
                layers = []
                i = 2
                while i < len(tokens):
                    if tokens[i] == "+" and i + 1 < len(tokens):
                        word = tokens[i + 1]
                        if word == "LAYERS" and i + 4 < len(tokens):
                            layers.extend(tokens[i + 2:i + 5])
                            i += 5
                            continue
                        if word in ("RECT", "POLYGON") and i + 2 < len(tokens):
                            if tokens[i + 2] not in layers:
                                layers.append(tokens[i + 2])
                            i += 3
                            continue
                        if word not in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                        "OFFSET", "PATTERN", "MASK"):
                            self.fail(f"unparsed via definition of {name} at + {word}")
                    i += 1
                if not layers:
                    self.fail(f"via {name} has no layers")
                definition = hashlib.sha256(" ".join(tokens).encode()).hexdigest()[:12]
                self.vias[name] = (stacked(layers), definition)
        except StopIteration as stop:
            lineno = stop.value
        if count != self.sections["VIAS"]:
            self.fail(f"VIAS says {self.sections['VIAS']} vias, has {count}")
        return lineno

    # --- FILLS

    def read_fills(self, handle, lineno, words):
        self.section_header(words)
        shapes = {}
        count = 0
        iterator = self.statements(handle, lineno, "FILLS")
        try:
            while True:
                tokens = next(iterator)
                count += 1
                if len(tokens) < 3 or tokens[0] != "-" or tokens[1] not in ("LAYER", "VIA"):
                    self.fail("unparsed fill")
                i, mask, opc = 3, "", ""
                while i < len(tokens) and tokens[i] == "+":
                    if tokens[i + 1:i + 2] == ["MASK"] and i + 2 < len(tokens):
                        mask, i = f" mask={tokens[i + 2]}", i + 3
                    elif tokens[i + 1:i + 2] == ["OPC"]:
                        opc, i = " opc", i + 2
                    else:
                        self.fail("unparsed fill option")
                rest = tokens[i:]
                if tokens[1] == "LAYER":
                    layer = tokens[2]
                    j = 0
                    while j < len(rest):
                        kind = rest[j]
                        points, j = self.fill_points(rest, j + 1)
                        if kind == "RECT" and len(points) == 2:
                            shape = f"rect {layer}{mask}{opc} " + " ".join(f"{x} {y}" for x, y in sorted(points))
                        elif kind == "POLYGON" and len(points) >= 3:
                            shape = f"polygon {layer}{mask}{opc} " + " ".join(f"{x} {y}" for x, y in points)
                        else:
                            self.fail("unparsed fill shape")
                        shapes.setdefault(layer, []).append(shape)
                else:
                    name = tokens[2]
                    try:
                        layers, definition = self.via(name)
                    except DefError as error:
                        self.fail(str(error))
                    points, j = self.fill_points(rest, 0)
                    if not points or j != len(rest):
                        self.fail("unparsed via fill")
                    for x, y in points:
                        shape = f"via {name}{definition} {x} {y} N{mask}{opc}"
                        for layer in layers:
                            shapes.setdefault(layer, []).append(shape)
        except StopIteration as stop:
            lineno = stop.value
        if count != self.sections["FILLS"]:
            self.fail(f"FILLS says {self.sections['FILLS']} fills, has {count}")
        if shapes:
            self.on_net("F FILLS", shapes)
        return lineno

    def fill_points(self, tokens, j):
        points = []
        while j + 3 < len(tokens) and tokens[j] == "(" and tokens[j + 3] == ")":
            try:
                points.append((int(tokens[j + 1]), int(tokens[j + 2])))
            except ValueError:
                self.fail("unparsed fill point")
            j += 4
        return points, j

    def via(self, name):
        found = self.vias.get(name)
        if found is None:
            raise DefError(f"via {name} is neither in the DEF's VIAS nor in the technology LEF {tech_lef_path()}")
        layers, definition = found
        return layers, (f"#{definition}" if definition else "")

    # --- NETS and SPECIALNETS

    def read_nets(self, handle, lineno, words, special):
        section = words[0]
        self.section_header(words)
        end = "END " + section
        parser = NetParser(self, special)
        for line in handle:
            lineno += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                self.lineno, self.line = lineno, line
                if line.strip() != end or not parser.idle():
                    self.fail(f"unparsed end of {section}")
                break
            try:
                parser.feed(words)
            except (DefError, IndexError, ValueError) as error:
                self.lineno, self.line = lineno, line
                self.fail(f"unparsed {section} line ({error or type(error).__name__})")
        else:
            raise DefError(f"{self.path}: {section} has no END")
        if parser.count != self.sections[section]:
            self.fail(f"{section} says {self.sections[section]} nets, has {parser.count}")
        return lineno


# states of the net parser
IDLE, NAME, CONNECT, ATTR, SKIP, LAYER, WIDTH, WIRE, RULE, SHIELD, GEOMETRY = range(11)
REGULAR_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_SKIP = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ESTCAP", "PATTERN", "ORIGINAL", "FIXEDBUMP",
            "FREQUENCY", "XTALK", "SHIELDNET", "VOLTAGE"}


class NetParser:
    """a state machine over the tokens of NETS or SPECIALNETS, one line at a time"""

    def __init__(self, reader, special):
        self.reader = reader
        self.special = special
        self.prefix = "S " if special else "N "
        self.state = IDLE
        self.count = 0
        self.net = None
        self.shapes = None
        self.depth = 0
        self.rule = ""
        self.shield = ""

    def idle(self):
        return self.state == IDLE

    def error(self, why):
        raise DefError(why)

    def end_net(self):
        self.reader.on_net(self.net, self.shapes)
        self.net = None
        self.state = IDLE

    def add(self, layer, shape):
        shapes = self.shapes.get(layer)
        if shapes is None:
            self.shapes[layer] = [shape]
        else:
            shapes.append(shape)

    def add_via(self, name, x, y, orient, extra):
        layers, definition = self.reader.via(name)
        shape = f"via {name}{definition} {x} {y} {orient}{extra}"
        for layer in layers:
            self.add(layer, shape)
        return layers

    def start_wire(self, layer):
        self.layer = layer
        self.width = ""
        self.style = ""
        self.mask = ""
        self.taper = ""
        self.last = None       # (x, y, "x y e") of the current point
        self.pending = False   # the current point has had no wire, via or rect after it

    def flush_point(self):
        if self.pending:
            x, y, text = self.last
            self.add(self.layer, f"point {self.layer}{self.attrs()} {text}")
            self.pending = False

    def attrs(self):
        return f"{self.width}{self.taper}{self.rule}{self.style}{self.mask}"

    def feed(self, tokens):
        i = 0
        n = len(tokens)
        while i < n:
            state = self.state
            t = tokens[i]
            if state == WIRE:
                if t == "(":
                    if tokens[i + 3] == ")":
                        xs, ys, e = tokens[i + 1], tokens[i + 2], "-"
                        i += 4
                    elif tokens[i + 4] == ")":
                        xs, ys, e = tokens[i + 1], tokens[i + 2], tokens[i + 3]
                        int(e)
                        i += 5
                    else:
                        self.error("a point of more than three values")
                    last = self.last
                    if last is None:
                        x, y = int(xs), int(ys)
                        self.last = (x, y, f"{x} {y} {e}")
                        self.pending = True
                    else:
                        x = last[0] if xs == "*" else int(xs)
                        y = last[1] if ys == "*" else int(ys)
                        text = f"{x} {y} {e}"
                        a, b = last[2], text
                        if b < a:
                            a, b = b, a
                        self.add(self.layer, f"wire {self.layer}{self.attrs()} {a} {b}")
                        self.last = (x, y, text)
                        self.pending = False
                        self.mask = ""
                    continue
                if t == "NEW":
                    self.flush_point()
                    self.state = LAYER
                    i += 1
                    continue
                if t == ";":
                    self.flush_point()
                    self.end_net()
                    i += 1
                    continue
                if t == "+":
                    self.flush_point()
                    self.state = ATTR
                    i += 1
                    continue
                if self.last is None:
                    self.error(f"{t} before the first point")
                if t == "RECT":
                    if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        self.error("unparsed RECT")
                    x, y = self.last[0], self.last[1]
                    x1, y1, x2, y2 = (int(v) for v in tokens[i + 2:i + 6])
                    self.add(self.layer, f"rect {self.layer}{self.mask} {x + x1} {y + y1} {x + x2} {y + y2}")
                    self.pending = False
                    self.mask = ""
                    i += 7
                    continue
                if t == "VIRTUAL":
                    if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                        self.error("unparsed VIRTUAL")
                    xs, ys = tokens[i + 2], tokens[i + 3]
                    x = self.last[0] if xs == "*" else int(xs)
                    y = self.last[1] if ys == "*" else int(ys)
                    self.add(self.layer, f"virtual {self.layer} {self.last[0]} {self.last[1]} {x} {y}")
                    self.last = (x, y, f"{x} {y} -")
                    self.pending = False
                    i += 5
                    continue
                if t == "MASK":
                    self.mask = f" mask={int(tokens[i + 1])}"
                    i += 2
                    continue
                # a via at the current point
                name = t
                i += 1
                orient = "N"
                if i < n and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                extra = self.mask
                if self.special:
                    extra += self.width_shape
                    if i < n and tokens[i] == "DO":
                        if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                            self.error("unparsed via array")
                        nx, ny, sx, sy = (int(tokens[j]) for j in (i + 1, i + 3, i + 5, i + 6))
                        extra += f" do={nx},{ny},{sx},{sy}"
                        i += 7
                layers = self.add_via(name, self.last[0], self.last[1], orient, extra)
                self.mask = ""
                self.pending = False
                # the path goes on on the via's other metal
                if self.layer == layers[0]:
                    self.layer = layers[-1]
                elif self.layer == layers[-1]:
                    self.layer = layers[0]
                continue
            if state == LAYER:
                self.start_wire(t)
                self.state = WIDTH if self.special else WIRE
                i += 1
                if not self.special:
                    # [TAPER | TAPERRULE name] [STYLE n]
                    while i < n and tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                        if tokens[i] == "TAPER":
                            self.taper = " taper"
                            i += 1
                        elif tokens[i] == "TAPERRULE":
                            self.taper = f" taperrule={tokens[i + 1]}"
                            i += 2
                        else:
                            self.style = f" style={int(tokens[i + 1])}"
                            i += 2
                continue
            if state == WIDTH:
                self.width = f" w={int(t)}{self.shield}"
                self.width_shape = ""
                i += 1
                # [+ SHAPE type] [+ STYLE n] [+ MASK n]
                while i + 2 < n and tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    word = tokens[i + 1].lower()
                    value = tokens[i + 2]
                    if word != "shape":
                        value = int(value)
                    if word == "shape":
                        self.width_shape = f" shape={value}"
                    self.width += f" {word}={value}"
                    i += 3
                self.state = WIRE
                continue
            if state == CONNECT:
                if t == "(":
                    self.depth += 1
                elif t == ")":
                    self.depth -= 1
                elif self.depth == 0:
                    if t == "+":
                        self.state = ATTR
                    elif t == ";":
                        self.end_net()
                    elif t != "MUSTJOIN":
                        self.error(f"unparsed connection {t}")
                i += 1
                continue
            if state == IDLE:
                if t != "-":
                    self.error(f"{t} where a net begins")
                self.state = NAME
                i += 1
                continue
            if state == NAME:
                self.net = self.prefix + t
                self.count += 1
                self.shapes = {}
                self.rule = ""
                self.shield = ""
                self.depth = 0
                self.state = CONNECT
                i += 1
                continue
            if state == ATTR:
                i += 1
                if (t in SPECIAL_STATUS) if self.special else (t in REGULAR_STATUS):
                    self.shield = ""
                    self.state = SHIELD if t == "SHIELD" else LAYER
                elif t == "NONDEFAULTRULE" and not self.special:
                    self.state = RULE
                elif self.special and t in ("RECT", "POLYGON", "VIA"):
                    self.geometry = [t]
                    self.state = GEOMETRY
                elif t in NET_SKIP:
                    self.state = SKIP
                    self.quoted = False
                else:
                    self.error(f"unknown net attribute + {t}")
                continue
            if state == RULE:
                self.rule = f" ndr={t}"
                self.state = SKIP
                self.quoted = False
                i += 1
                continue
            if state == SHIELD:
                self.shield = f" shield={t}"
                self.state = LAYER
                i += 1
                continue
            if state == SKIP:
                i += 1
                if self.quoted:
                    if t.endswith('"'):
                        self.quoted = False
                elif t.startswith('"') and (len(t) == 1 or not t.endswith('"')):
                    self.quoted = True
                elif t == "+":
                    self.state = ATTR
                elif t == ";":
                    self.end_net()
                continue
            if state == GEOMETRY:
                if t == "+" and i + 2 < n and tokens[i + 1] == "MASK" and self.geometry[0] != "VIA":
                    self.geometry.insert(2, f"mask={int(tokens[i + 2])}")
                    i += 3
                    continue
                if t in ("+", ";"):
                    self.special_geometry(self.geometry)
                    self.state = ATTR if t == "+" else IDLE
                    if t == ";":
                        self.end_net()
                else:
                    self.geometry.append(t)
                i += 1
                continue
            self.error("parser state")

    def special_geometry(self, tokens):
        """+ RECT layer [+ MASK n] pt pt, + POLYGON layer [+ MASK n] pt ..., + VIA name [orient] pt ..."""
        kind = tokens[0]
        points = []
        j = 2
        extra = ""
        mask = ""
        if j < len(tokens) and tokens[j].startswith("mask="):
            mask = " " + tokens[j]
            j += 1
        if kind == "VIA" and j < len(tokens) and tokens[j] in ORIENTS:
            extra = tokens[j]
            j += 1
        while j < len(tokens):
            if tokens[j] == "(" and j + 3 < len(tokens) and tokens[j + 3] == ")":
                xs, ys = tokens[j + 1], tokens[j + 2]
                x = points[-1][0] if xs == "*" and points else int(xs)
                y = points[-1][1] if ys == "*" and points else int(ys)
                points.append((x, y))
                j += 4
            else:
                self.error(f"unparsed + {kind}")
        if kind == "VIA":
            for x, y in points:
                self.add_via(tokens[1], x, y, extra or "N", "")
            return
        layer = tokens[1]
        if kind == "RECT" and len(points) == 2:
            (x1, y1), (x2, y2) = points
            self.add(layer, f"rect {layer}{mask} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}")
        elif kind == "POLYGON" and len(points) >= 3:
            self.add(layer, f"polygon {layer}{mask} " + " ".join(f"{x} {y}" for x, y in points))
        else:
            self.error(f"unparsed + {kind}")
