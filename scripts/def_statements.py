"""Sections and statements of a DEF file, as the layout tools write them."""

import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class Def:
    """The lines of a DEF file, with the line range of every statement of each section."""

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.sections = {}
        self.bounds = {}
        section = None
        start = None
        name = None
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            words = stripped.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    self.sections[section] = {}
                    self.bounds[section] = [number, None]
                continue
            if stripped == "END " + section:
                self.bounds[section][1] = number
                section = None
                continue
            if start is None:
                if not stripped.startswith("- "):
                    raise ValueError(f"{path}:{number + 1}: no statement start in {section}: {stripped[:60]}")
                start = number
                # Blockages have no name, so they go by their order.
                name = str(len(self.sections[section])) if section == "BLOCKAGES" else words[1]
            if stripped.endswith(";"):
                if name in self.sections[section]:
                    raise ValueError(f"{path}:{number + 1}: {name} twice in {section}")
                self.sections[section][name] = (start, number + 1)
                start = None
        if section is not None or start is not None:
            raise ValueError(f"{path}: ends inside {section}")

    def statements(self, section):
        return self.sections.get(section, {})

    def text(self, section, name):
        start, end = self.sections[section][name]
        return "\n".join(self.lines[start:end])

    def outside(self):
        """Every line that belongs to no section statement, the section headers aside."""
        inside = set()
        for section, (first, last) in self.bounds.items():
            inside.update(range(first, last + 1))
        return [line for number, line in enumerate(self.lines) if number not in inside]


def words(text):
    return text.replace(";", " ; ").split()


def connections(text):
    """The (instance, pin) pairs of a NETS statement, in order."""
    tokens = words(text)
    result = []
    index = 2
    while index < len(tokens) and tokens[index] != "+" and tokens[index] != ";":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ValueError(f"unparsed connection in {tokens[1]}: {' '.join(tokens[index:index + 4])}")
        result.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return result


def routing(text):
    """The wiring of a NETS statement as a sorted tuple of path elements, and its other attributes."""
    tokens = words(text)[len(connections(text)) * 4 + 2:]
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif token != ";":
            if not groups:
                raise ValueError(f"unparsed net statement: {text[:60]}")
            groups[-1].append(token)
    wiring = []
    attributes = []
    for group in groups:
        if group and group[0] in ("ROUTED", "FIXED", "COVER"):
            wiring.extend(element.strip() for element in " ".join(group[1:]).split(" NEW "))
        else:
            attributes.append(" ".join(group))
    return tuple(sorted(wiring)), tuple(attributes)


def component(text):
    """Master, placement status, place and orientation of a COMPONENTS statement."""
    tokens = words(text)
    master = tokens[2]
    match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", " ".join(tokens))
    if not match:
        raise ValueError(f"unparsed component {tokens[1]}")
    return (master,) + match.groups()


def normal(text):
    return " ".join(words(text))
