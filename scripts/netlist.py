import re
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = Counter()
        self.instances = {}


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: unparsed text: {excerpt}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield kind, value[1:], line
        elif kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def read(path):
    """Returns {module name: Module} for one netlist file."""
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: cannot read: {error}")

    stream = list(tokens(text, path))
    modules = {}
    module = None
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            found = stream[index][1] if index < len(stream) else "end of file"
            line = stream[min(index, len(stream) - 1)][2]
            raise NetlistError(f"{path}:{line}: expected '{value}', found '{found}'")
        index += 1

    # skips a bracketed group starting at an opening symbol, returning the index after it
    def skip_group(start):
        pairs = {"(": ")", "[": "]", "{": "}"}
        depth = []
        position = start
        while position < len(stream):
            value = stream[position][1] if stream[position][0] == "symbol" else None
            if value in pairs:
                depth.append(pairs[value])
            elif value in (")", "]", "}"):
                if not depth or depth.pop() != value:
                    raise NetlistError(f"{path}:{stream[position][2]}: unbalanced '{value}'")
                if not depth:
                    return position + 1
            elif value == ";" and depth:
                raise NetlistError(f"{path}:{stream[position][2]}: ';' inside brackets")
            position += 1
        raise NetlistError(f"{path}: unterminated bracket from line {stream[start][2]}")

    def to_semicolon(start):
        position = start
        while position < len(stream) and stream[position][1] != ";":
            position += 1
        if position == len(stream):
            raise NetlistError(f"{path}:{stream[start][2]}: statement without ';'")
        return position + 1

    # Only the statements of a mapped netlist are read. Anything else is an error, so that no construct is passed
    # over unread.
    while index < len(stream):
        kind, value, line = stream[index]
        is_word = kind == "word"

        if is_word and value == "module":
            if module is not None:
                raise NetlistError(f"{path}:{line}: module inside module {module.name}")
            if index + 1 >= len(stream) or stream[index + 1][0] not in ("word", "escaped"):
                raise NetlistError(f"{path}:{line}: module without a name")
            module = Module(stream[index + 1][1])
            if module.name in modules:
                raise NetlistError(f"{path}:{line}: module {module.name} defined twice")
            index += 2
            if index < len(stream) and stream[index][1] == "(":
                index = skip_group(index)
            expect(";")
            continue

        if module is None:
            raise NetlistError(f"{path}:{line}: '{value}' outside a module")

        if is_word and value == "endmodule":
            modules[module.name] = module
            module = None
            index += 1
            continue

        if is_word and (value in DECLARATIONS or value == "assign"):
            index = to_semicolon(index)
            continue

        # cell instance: TYPE [#(...)] NAME [range] (connections) {, NAME (connections)} ;
        if kind in ("word", "escaped"):
            cell_type = value
            position = index + 1
            if position < len(stream) and stream[position][1] == "#":
                if position + 1 >= len(stream) or stream[position + 1][1] != "(":
                    raise NetlistError(f"{path}:{line}: parameter list of {cell_type} not bracketed")
                position = skip_group(position + 1)
            while True:
                if position >= len(stream) or stream[position][0] not in ("word", "escaped"):
                    raise NetlistError(f"{path}:{line}: unparsed statement starting '{value}'")
                module.instances[stream[position][1]] = cell_type
                position += 1
                if position < len(stream) and stream[position][1] == "[":
                    position = skip_group(position)
                if position >= len(stream) or stream[position][1] != "(":
                    raise NetlistError(f"{path}:{line}: unparsed statement starting '{value}'")
                position = skip_group(position)
                module.cells[cell_type] += 1
                if position < len(stream) and stream[position][1] == ",":
                    position += 1
                    continue
                break
            index = position
            expect(";")
            continue

        raise NetlistError(f"{path}:{line}: unparsed statement starting '{value}'")

    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flat_cells(modules, top):
    """Cell counts of one module with every module of the same file below it flattened."""
    totals = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, times, path = stack.pop()
        for cell_type, count in modules[name].cells.items():
            if cell_type in modules:
                if cell_type in path:
                    raise NetlistError(f"module {cell_type} instantiates itself")
                stack.append((cell_type, times * count, path + (cell_type,)))
            else:
                totals[cell_type] += times * count
    return totals


def tops(modules):
    used = set()
    for module in modules.values():
        used.update(cell for cell in module.cells if cell in modules)
    return sorted(name for name in modules if name not in used)
