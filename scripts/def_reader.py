"""DEF section reader"""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'"[^"]*"|\S+')
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
NAME = re.compile(r"[A-Za-z_][\w.\[\]\\/$-]*$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    def __init__(self, line_number, reason):
        super().__init__(reason)
        self.line_number = line_number


@dataclass
class Component:
    name: str
    master: str


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    layers: list = field(default_factory=list)


@dataclass
class Section:
    name: str
    declared: int = None
    items: list = field(default_factory=list)
    errors: list = field(default_factory=list)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Tokens:
    """Tokens of one statement with the line each came from"""

    def __init__(self, words):
        self.words = words
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.words[index][0] if index < len(self.words) else None

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1]

    def take(self, what="a word"):
        if self.done():
            raise DefError(self.line(), f"statement ends where {what} was expected")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def expect(self, word):
        if self.peek() != word:
            found = self.peek() or "the end of the statement"
            raise DefError(self.line(), f"expected '{word}', found '{found}'")
        self.index += 1

    def number(self, star=False):
        line = self.line()
        word = self.take("a number")
        if NUMBER.match(word) or (star and word == "*"):
            return word
        raise DefError(line, f"expected a number, found '{word}'")

    def name(self, what="a name"):
        line = self.line()
        word = self.take(what)
        if word in {"(", ")", "+", ";", "-"}:
            raise DefError(line, f"expected {what}, found '{word}'")
        return word


def read_section(path, section_name, parse_statement):
    """Parse every statement of one section, and note every line that fails"""
    section = Section(section_name)
    header = re.compile(rf"{section_name}\s+(\d+)\s*;$")
    in_section = False
    ended = False
    words = []
    texts = {}
    start = 0

    # Close a statement at its semicolon and parse it
    def finish():
        try:
            section.items.append(parse_statement(Tokens(words)))
        except DefError as error:
            text = texts.get(error.line_number, "")[:100]
            section.errors.append(f"line {error.line_number}: {error}: {text}")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_section:
                match = header.match(text)
                if match:
                    in_section = True
                    section.declared = int(match.group(1))
                continue
            if text == f"END {section_name}":
                ended = True
                break
            if not text or text.startswith("#"):
                continue
            line_words = [(word, number) for word in TOKEN.findall(text)]

            # Start a statement at a leading dash, so that one broken statement
            # does not swallow the next
            if line_words[0][0] == "-":
                if words:
                    section.errors.append(f"line {start}: statement has no closing ';'")
                words = []
                texts = {}
                start = number
            elif not words:
                section.errors.append(f"line {number}: text outside a statement: {text[:100]}")
                continue
            texts[number] = text
            for word, word_line in line_words:
                if word == ";" and words:
                    finish()
                    words = []
                elif word != ";" and (words or word == "-"):
                    words.append((word, word_line))
                else:
                    section.errors.append(f"line {word_line}: '{word}' after the end of a statement")
                    break
    if words:
        section.errors.append(f"line {start}: statement has no closing ';'")
    if not in_section:
        section.errors.append("section not found")
    elif not ended:
        section.errors.append("section has no END line")
    elif section.declared != len(section.items) and not section.errors:
        section.errors.append(f"section declares {section.declared} statements, {len(section.items)} were read")
    return section


def parse_component(tokens):
    tokens.expect("-")
    component = Component(tokens.name("an instance name"), tokens.name("a master name"))
    while not tokens.done():
        tokens.expect("+")
        line = tokens.line()
        keyword = tokens.take("a keyword")
        if keyword in {"PLACED", "FIXED", "COVER"}:
            tokens.expect("(")
            tokens.number()
            tokens.number()
            tokens.expect(")")
            orient = tokens.take("an orientation")
            if orient not in ORIENTS:
                raise DefError(line, f"unknown orientation '{orient}'")
        elif keyword == "UNPLACED":
            pass
        elif keyword in {"SOURCE", "EEQMASTER", "REGION"}:
            tokens.name()
        elif keyword in {"WEIGHT", "MASKSHIFT"}:
            tokens.number()
        elif keyword == "HALO":
            if tokens.peek() == "SOFT":
                tokens.take()
            for _ in range(4):
                tokens.number()
        elif keyword == "ROUTEHALO":
            tokens.number()
            tokens.name("a layer")
            tokens.name("a layer")
        elif keyword == "PROPERTY":
            parse_properties(tokens)
        else:
            raise DefError(line, f"unknown component keyword '{keyword}'")
    return component


def parse_properties(tokens):
    tokens.name("a property")
    tokens.take("a property value")
    while tokens.peek() not in {None, "+"}:
        tokens.name("a property")
        tokens.take("a property value")


def parse_point(tokens):
    tokens.expect("(")
    tokens.number(star=True)
    tokens.number(star=True)
    if tokens.peek() != ")":
        tokens.number()
    tokens.expect(")")


def parse_wiring(tokens, net):
    """Read one wire after ROUTED, FIXED, COVER or NOSHIELD, and the NEW ones after it"""
    while True:
        net.layers.append(tokens.name("a layer"))
        if tokens.peek() == "TAPER":
            tokens.take()
        elif tokens.peek() == "TAPERRULE":
            tokens.take()
            tokens.name("a rule")
        if tokens.peek() == "STYLE":
            tokens.take()
            tokens.number()
        parse_point(tokens)
        while tokens.peek() not in {None, "+", "NEW"}:
            line = tokens.line()
            word = tokens.peek()
            if word == "(":
                parse_point(tokens)
            elif word == "RECT":
                tokens.take()
                tokens.expect("(")
                for _ in range(4):
                    tokens.number()
                tokens.expect(")")
            elif word == "VIRTUAL":
                tokens.take()
                parse_point(tokens)
            elif word == "MASK":
                tokens.take()
                tokens.number()
            elif NAME.match(word):
                tokens.take()
                if tokens.peek() in ORIENTS:
                    tokens.take()
            else:
                raise DefError(line, f"unexpected '{word}' in a wire")
        if tokens.peek() != "NEW":
            return
        tokens.take()


def parse_net(tokens):
    tokens.expect("-")
    net = Net(tokens.name("a net name"))

    # Pins of the net
    while tokens.peek() in {"(", "MUSTJOIN"}:
        if tokens.peek() == "MUSTJOIN":
            tokens.take()
        tokens.expect("(")
        component = tokens.name("an instance name")
        pin = tokens.name("a pin name")
        if tokens.peek() == "+" and tokens.peek(1) == "SYNTHESIZED":
            tokens.take()
            tokens.take()
        tokens.expect(")")
        net.connections.append((component, pin))

    # Wires and attributes
    while not tokens.done():
        tokens.expect("+")
        line = tokens.line()
        keyword = tokens.take("a keyword")
        if keyword in {"ROUTED", "FIXED", "COVER", "NOSHIELD"}:
            parse_wiring(tokens, net)
        elif keyword in {"USE", "SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET"}:
            tokens.name()
        elif keyword in {"WEIGHT", "XTALK", "ESTCAP", "FREQUENCY"}:
            tokens.number()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            parse_properties(tokens)
        else:
            raise DefError(line, f"unknown net keyword '{keyword}'")
    return net


def read_components(path):
    return read_section(path, "COMPONENTS", parse_component)


def read_nets(path):
    return read_section(path, "NETS", parse_net)
