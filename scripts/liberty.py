"""A small reader of Liberty files, as the hand-off timing views are written.

It reads groups, simple attributes and complex attributes, keeps each table's text span
so that a caller can rewrite its values in place, and looks a table up with linear
interpolation (and extrapolation past the last index, as timing analysis does).
Anything that it cannot read is an error, never skipped.
"""

import re

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/)
  | (?P<join>\\\r?\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!\[\]']+)
  | (?P<punct>[(){}:;,])
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}       # simple attributes: name -> text
        self.complex = []     # complex attributes: Complex
        self.groups = []      # subgroups

    def name(self):
        return self.args[0] if self.args else ''

    def subgroups(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def complex_named(self, name):
        return [item for item in self.complex if item.name == name]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


class Complex:
    def __init__(self, name, args, start, end, line):
        self.name = name
        self.args = args      # the arguments, strings without their quotes
        self.start = start    # text offset of the opening parenthesis
        self.end = end        # text offset just past the closing parenthesis
        self.line = line


def unquote(text):
    if text.startswith('"'):
        return text[1:-1]
    return text


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'line {line}: cannot read {text[position:position + 30]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment', 'join'):
            yield kind, value, match.start(), match.end(), line
        line += value.count('\n')
        position = match.end()


def parse(text):
    """Returns the top group (the library)."""
    stream = list(tokens(text))
    index = 0

    def expect(kinds, values=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError('the file ends inside a group')
        kind, value, start, end, line = stream[index]
        if kind not in kinds or (values is not None and value not in values):
            raise LibertyError(f'line {line}: unexpected {value!r}')
        index += 1
        return stream[index - 1]

    def statement(parent):
        nonlocal index
        _, name, _, _, line = expect(('word',))
        kind, value, start, _, _ = stream[index]
        if value == ':':
            index += 1
            parts = []
            while stream[index][1] != ';':
                if stream[index][1] in '{}':
                    raise LibertyError(f'line {line}: attribute {name} has no semicolon')
                parts.append(stream[index][1])
                index += 1
            index += 1
            parent.attrs[name] = unquote(' '.join(parts))
            return
        if value != '(':
            raise LibertyError(f'line {line}: unexpected {value!r} after {name}')
        open_at = start
        index += 1
        args = []
        while stream[index][1] != ')':
            token_kind, token, _, _, token_line = stream[index]
            if token == ',':
                index += 1
                continue
            if token_kind not in ('string', 'word'):
                raise LibertyError(f'line {token_line}: unexpected {token!r} in {name}()')
            args.append(unquote(token))
            index += 1
        close_end = stream[index][3]
        index += 1
        if index < len(stream) and stream[index][1] == '{':
            index += 1
            group = Group(name, args, line)
            while stream[index][1] != '}':
                statement(group)
            index += 1
            parent.groups.append(group)
            return
        if index < len(stream) and stream[index][1] == ';':
            index += 1
        parent.complex.append(Complex(name, args, open_at, close_end, line))

    root = Group('', [], 0)
    while index < len(stream):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != 'library':
        raise LibertyError('the file holds no single library group')
    return root.groups[0]


def numbers(args, line):
    values = []
    for arg in args:
        for part in arg.split(','):
            part = part.strip()
            if not part:
                continue
            try:
                values.append(float(part))
            except ValueError:
                raise LibertyError(f'line {line}: {part!r} is not a number')
    return values


class Table:
    """A lookup table with its variables, from its template or its own indexes."""

    def __init__(self, group, templates):
        self.group = group
        template = templates.get(group.name())
        if template is None:
            raise LibertyError(f'line {group.line}: no template named {group.name()!r}')
        self.variables = []
        self.indexes = []
        for axis in (1, 2, 3):
            variable = template.attrs.get(f'variable_{axis}')
            if variable is None:
                break
            own = group.complex_named(f'index_{axis}')
            source = own[0] if own else (template.complex_named(f'index_{axis}') or [None])[0]
            if source is None:
                raise LibertyError(f'line {group.line}: no index_{axis} for {variable}')
            self.variables.append(variable)
            self.indexes.append(numbers(source.args, source.line))
        rows = group.complex_named('values')
        if len(rows) != 1:
            raise LibertyError(f'line {group.line}: {len(rows)} values() in one table')
        self.values_item = rows[0]
        self.rows = [numbers([arg], rows[0].line) for arg in rows[0].args]
        if len(self.variables) == 1:
            if len(self.rows) != 1 or len(self.rows[0]) != len(self.indexes[0]):
                raise LibertyError(f'line {group.line}: values do not match the index')
        elif len(self.variables) == 2:
            if len(self.rows) != len(self.indexes[0]) or \
                    any(len(row) != len(self.indexes[1]) for row in self.rows):
                raise LibertyError(f'line {group.line}: values do not match the indexes')
        else:
            raise LibertyError(f'line {group.line}: tables of {len(self.variables)} variables are not read')

    def lookup(self, point):
        """point: variable name -> value; a variable that is not given is an error."""
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f'line {self.group.line}: no value for {variable}')
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    # Between the two nearest indexes, or on the first or last segment outside them.
    segment = len(index) - 2
    for i in range(len(index) - 1):
        if x <= index[i + 1]:
            segment = i
            break
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    if x1 == x0:
        return y0
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def format_number(value):
    text = f'{value:.3f}'.rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def values_text(rows):
    """The arguments of a values() attribute, one quoted row a line, as the router writes them."""
    lines = [','.join(format_number(value) for value in row) for row in rows]
    return '(' + ',\\\n '.join(f'"{line}"' for line in lines) + ')'


def templates_of(library):
    return {group.name(): group for group in library.groups if group.kind.endswith('_template')}


def cell_of(library, name=None):
    cells = library.subgroups('cell')
    if name is not None:
        cells = [cell for cell in cells if cell.name() == name]
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells named {name!r}' if name else f'{len(cells)} cells, not one')
    return cells[0]


def pins_of(cell):
    """Every pin group of the cell, bus bits included: name -> group."""
    pins = {}
    for group in cell.walk():
        if group.kind == 'pin':
            if group.name() in pins:
                raise LibertyError(f'line {group.line}: pin {group.name()} stands twice')
            pins[group.name()] = group
    return pins
