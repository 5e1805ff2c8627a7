# ============================================================================
# lef_reader.py : LEF macros, layers and vias for the abstract checks
# ============================================================================

import bisect
import re
from collections import defaultdict, namedtuple
from decimal import Decimal, InvalidOperation
from pathlib import Path

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_BLOCKS_NAMED_BY_KEYWORD = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}

# Statements known at each level. Any other is listed as unparsed.
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK",
                      "MINFEATURE", "DIELECTRIC"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "FIXEDMASK", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}

# A RECT or POLYGON with its values as decimals, so 0.1 and 0.100 are one
# value. A RECT is held by its lower left and upper right corners.
Shape = namedtuple("Shape", "layer options kind mask values")


# A SystemExit, so that a script which does not catch it still stops with
# its message and status 1
class LefError(SystemExit):
    pass


class Tokens(list):
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        breaks = [match.start() for match in re.finditer("\n", text)]
        found = list(LEF_TOKEN.finditer(text))
        super().__init__(match.group(0) for match in found)
        self.lines = [bisect.bisect_left(breaks, match.start()) + 1 for match in found]

    def line(self, index):
        return self.lines[min(index, len(self.lines) - 1)] if self.lines else 0


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.unparsed = []
        self.ended = False


class Macro:
    def __init__(self, name, line=0):
        self.name = name
        self.line = line
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = (0.0, 0.0)
        self.pins = {}
        self.obs = defaultdict(list)
        self.obs_shapes = []
        self.layer_names = set()
        self.symmetry = []
        self.statements = []
        self.unsupported = []
        self.unparsed = []


def lef_tokens(path):
    return Tokens(path)


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def skip_block(tokens, index):
    keyword = tokens[index]
    target = keyword if keyword in LEF_BLOCKS_NAMED_BY_KEYWORD else tokens[index + 1]
    index += 1
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == target:
            return index + 2
        index += 1
    raise LefError(f"LEF block {keyword} {target} has no END")


def decimals(words):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise ValueError(f"not a number in {' '.join(words)}") from None


# ----------------------------------------------------------------------------
# Geometry of a port or of the obstructions
# ----------------------------------------------------------------------------

def read_geometry(tokens, index, shapes, macro, owner, written, port=None):
    layer, options = None, ()
    while tokens[index] != "END":
        line = tokens.line(index)
        words, index = statement(tokens, index)
        if not words:
            continue
        keyword = words[0]
        masked = len(words) > 2 and words[1] == "MASK"
        values = words[3:] if masked else words[1:]
        mask = words[2] if masked else None
        if keyword == "LAYER" and len(words) > 1:
            layer, options = words[1], tuple(words[2:])
            macro.layer_names.add(layer)
        elif keyword == "RECT":
            if len(values) != 4 or layer is None:
                macro.unsupported.append(f"{owner}: RECT {' '.join(words[1:])}")
                macro.unparsed.append(f"line {line}: {owner}: RECT {' '.join(words[1:])}")
                continue
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            a1, b1, a2, b2 = decimals(values)
            written.append(Shape(layer, options, "RECT", mask, (min(a1, a2), min(b1, b2), max(a1, a2), max(b1, b2))))
        elif keyword == "POLYGON":
            macro.unsupported.append(f"{owner}: POLYGON on {layer}")
            if len(values) < 6 or len(values) % 2 or layer is None:
                macro.unparsed.append(f"line {line}: {owner}: POLYGON {' '.join(words[1:])}")
                continue
            written.append(Shape(layer, options, "POLYGON", mask, decimals(values)))
        elif keyword == "VIA":
            macro.unsupported.append(f"{owner}: VIA on {layer}")
            macro.unparsed.append(f"line {line}: {owner}: VIA {' '.join(words[1:])}")
        elif keyword == "CLASS" and port is not None and port["class"] is None:
            port["class"] = tuple(words[1:])
        else:
            macro.unparsed.append(f"line {line}: {owner}: {' '.join(words)}")
    return index + 1


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def read_pin(tokens, index, macro):
    name = tokens[index]
    line = tokens.line(index)
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "ports": [], "statements": [], "line": line}
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PORT":
            port = {"class": None, "shapes": []}
            index = read_geometry(tokens, index + 1, pin["shapes"], macro, f"pin {name}", port["shapes"], port)
            pin["ports"].append(port)
            continue
        statement_line = tokens.line(index)
        words, index = statement(tokens, index)
        if not words:
            continue
        pin["statements"].append(words)
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
            macro.unparsed.append(f"line {statement_line}: pin {name}: {' '.join(words)}")
    if name in macro.pins:
        macro.unparsed.append(f"line {line}: pin {name} is given a second time")
    macro.pins[name] = pin
    return index + 2


def read_macro(tokens, index, library):
    macro = Macro(tokens[index], tokens.line(index))
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
        keyword = tokens[index]
        line = tokens.line(index)
        if keyword == "PIN":
            index = read_pin(tokens, index + 1, macro)
            continue
        if keyword == "DENSITY":
            macro.unparsed.append(f"line {line}: DENSITY is not read")
            while tokens[index] != "END":
                index += 1
            index += 1
            continue
        if keyword == "OBS":
            shapes = []
            index = read_geometry(tokens, index + 1, shapes, macro, "OBS", macro.obs_shapes)
            for layer, rect in shapes:
                macro.obs[layer].append(rect)
            continue
        words, index = statement(tokens, index)
        if not words:
            continue
        macro.statements.append(words)
        if words[0] not in MACRO_STATEMENTS:
            macro.unparsed.append(f"line {line}: {' '.join(words)}")
        elif words[0] == "SIZE" and (len(words) != 4 or words[2] != "BY"):
            macro.unparsed.append(f"line {line}: {' '.join(words)}")
        elif words[0] == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif words[0] == "FOREIGN" and len(words) >= 4:
            macro.foreign = (float(words[2]), float(words[3]))
        elif words[0] == "SYMMETRY":
            macro.symmetry = words[1:]
    if macro.name in library.macros:
        library.unparsed.append(f"line {macro.line}: MACRO {macro.name} is given a second time")
    library.macros[macro.name] = macro
    return index + 2


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_layer(tokens, index, library):
    name = tokens[index]
    entry = {"type": None, "width": None}
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = statement(tokens, index)
        if words and words[0] == "TYPE":
            entry["type"] = words[1]
        elif words and words[0] == "WIDTH" and entry["width"] is None:
            entry["width"] = float(words[1])
    library.layers[name] = entry
    library.layer_order.append(name)
    return index + 2


def read_via(tokens, index, library):
    name = tokens[index]
    index += 1
    while tokens[index] in ("DEFAULT", "Default", "GENERATED", "TOPOFSTACKONLY"):
        index += 1
    shapes = []
    layer = None
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = statement(tokens, index)
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer is not None:
            values = words[3:] if words[1] == "MASK" else words[1:]
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    library.vias[name] = shapes
    return index + 2


# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

# A file that stops inside a statement or block, or holds a value that is not
# a number where one is due, raises LefError with the line where the
# statement began, so a caller cannot take a cut file for a short one.
def read_lef(path, library=None):
    library = library or Library()
    try:
        tokens = lef_tokens(path)
    except OSError as error:
        raise LefError(f"{path}: cannot be read ({error.strerror})") from None
    index = 0
    start = 0
    library.ended = False
    try:
        while index < len(tokens):
            start = index
            keyword = tokens[index]
            if library.ended:
                library.unparsed.append(f"line {tokens.line(index)}: text after END LIBRARY")
                break
            if keyword == "MACRO":
                index = read_macro(tokens, index + 1, library)
            elif keyword == "LAYER":
                index = read_layer(tokens, index + 1, library)
            elif keyword == "VIA":
                index = read_via(tokens, index + 1, library)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") or keyword in LEF_BLOCKS_NAMED_BY_KEYWORD:
                index = skip_block(tokens, index)
            elif keyword == "END":
                if tokens[index + 1] == "LIBRARY":
                    library.ended = True
                else:
                    library.unparsed.append(f"line {tokens.line(index)}: END {tokens[index + 1]}")
                index += 2
            else:
                words, index = statement(tokens, index)
                if words and words[0] not in LIBRARY_STATEMENTS and not words[0].startswith("ANTENNA"):
                    library.unparsed.append(f"line {tokens.line(start)}: {' '.join(words)}")
    except (IndexError, ValueError) as error:
        reason = "the file ends inside it" if isinstance(error, IndexError) else str(error)
        raise LefError(f"{path}: {' '.join(tokens[start:start + 2])} at line {tokens.line(start)} is cut short "
                       f"or malformed, {reason}") from None
    except LefError as error:
        raise LefError(f"{path}: {error.code}") from None
    return library
