#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Every index that holds a cast is wrapped in a zero-extending concatenation
# whose width carries the index's number, so that slang's dump of the
# elaborated design, which has no source locations, names each one. The
# concatenation keeps the index self-determined and its value unchanged.
MARK_BASE = 4096

DECLARATION_WORDS = {
    "logic", "bit", "reg", "wire", "tri", "uwire", "wand", "wor", "supply0", "supply1", "var", "signed",
    "unsigned", "byte", "shortint", "int", "longint", "integer", "time", "input", "output", "inout", "ref",
    "parameter", "localparam", "typedef", "struct", "union", "packed", "enum", "genvar", "const", "automatic",
    "static",
}

ARITHMETIC_OPS = {"Add", "Subtract", "Multiply", "Divide", "Mod", "BinaryAnd", "BinaryOr", "BinaryXor",
                  "BinaryXnor"}
LEFT_ONLY_OPS = {"LogicalShiftLeft", "LogicalShiftRight", "ArithmeticShiftLeft", "ArithmeticShiftRight", "Power"}
SIGN_KEEPING_UNARY = {"Plus", "Minus", "BitwiseNot"}
OPERATOR_KINDS = {"BinaryOp", "UnaryOp", "ConditionalOp"}


class CannotCheck(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|'[01xXzZ](?![\w$])|\d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?)
  | (?P<cast>'(?=\s*\())
  | (?P<tick>')
  | (?P<name>\\\S+|[A-Za-z_][\w$]*|\$[\w$]+|`[A-Za-z_]\w*)
  | (?P<op>::|\+:|-:|[^\s\w])
""", re.VERBOSE | re.DOTALL)


class Token:
    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotCheck(f"{path}:{line}: cannot read the text here")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


# INDEX SITES
# Indices are found in the text and slang gives their types. An index whose
# cast comes from a macro body, or that takes a signed value through a
# variable or a function, is not seen. A cast in a declaration's dimension
# after a type name, or in an index of a hierarchical name, is taken for an
# index that slang did not elaborate, and it fails the check.
class Site:
    def __init__(self, number, path, line, expression, start, end):
        self.number = number
        self.path = path
        self.line = line
        self.expression = expression
        self.start = start
        self.end = end
        self.seen = False
        self.findings = set()


def split_parts(tokens, first, last):
    parts = []
    part_start = first
    depth = 0
    pending = 0
    for i in range(first, last):
        text = tokens[i].text
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and text == "?":
            pending += 1
        elif depth == 0 and text == ":" and pending:
            pending -= 1
        elif depth == 0 and text in (":", "+:", "-:"):
            parts.append((part_start, i, text))
            part_start = i + 1
    parts.append((part_start, last, None))
    return parts


def find_sites(path, text, sites):
    tokens = tokenize(text, path)
    opened = []
    head_of = {}
    for i, token in enumerate(tokens):
        if token.text in ("(", "[", "{"):
            opened.append(i)
            continue
        if token.text not in (")", "]", "}"):
            continue
        if not opened or tokens[opened[-1]].text + token.text not in ("()", "[]", "{}"):
            raise CannotCheck(f"{path}:{token.line}: unbalanced '{token.text}'")
        first = opened.pop()
        if token.text != "]":
            continue

        # array or declaration
        head = first - 1
        if head >= 0 and tokens[head].text == "]":
            head = head_of.get(head, -1)
        head_of[i] = head
        if head < 0 or tokens[head].kind != "name" or tokens[head].text in DECLARATION_WORDS:
            continue

        # index parts
        parts = split_parts(tokens, first + 1, i)
        separator = parts[0][2]
        if separator in ("+:", "-:"):
            parts = parts[:1]
        for start, end, _ in parts:
            if start == end or not any(tokens[k].kind == "cast" for k in range(start, end)):
                continue
            expression = " ".join(text[tokens[head].start:token.end].split())
            sites.append(Site(len(sites), path, tokens[first].line, expression,
                              tokens[start].start, tokens[end - 1].end))


def mark(text, file_sites):
    edits = []
    for site in file_sites:
        edits.append((site.start, 1, "{%d'd0, " % (MARK_BASE + site.number)))
        edits.append((site.end, 0, "}"))
    for position, _, insert in sorted(edits, reverse=True):
        text = text[:position] + insert + text[position:]
    return text


# SLANG
def run_slang(yosys, work, sources, libraries, defines):
    log = work / "yosys.log"
    command = ["read_slang", "--ast-compilation-only", "--dump-ast"] + defines
    for library in libraries:
        command += ["-v", str(library)]
    command += [str(source) for source in sources]
    result = subprocess.run([yosys, "-q", "-l", str(log), "-p", " ".join(command)],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines() if log.exists() else result.stderr.splitlines()
        return None, [line for line in lines if re.search(r"error", line, re.IGNORECASE)] or lines[-10:]

    start = re.search(r"^\{", result.stdout, re.MULTILINE)
    if not start:
        raise CannotCheck(f"read_slang wrote no AST (log {log})")
    try:
        tree, _ = json.JSONDecoder().raw_decode(result.stdout, start.start())
    except ValueError as error:
        raise CannotCheck(f"cannot read the AST from read_slang: {error}")
    return tree, []


# The marks only wrap an index, so when the marked copies fail and the
# sources do not, the marks are at fault and the diagnostics name the copies.
def elaborate(yosys, work, sources, copies, libraries, defines):
    tree, errors = run_slang(yosys, work / "marked", copies, libraries, defines)
    if tree is not None:
        return tree
    _, source_errors = run_slang(yosys, work, sources, libraries, defines)
    if source_errors:
        raise CannotCheck("slang did not elaborate the sources\n" + "\n".join(source_errors))
    raise CannotCheck(f"slang did not elaborate the marked copies in {work / 'marked'}\n" + "\n".join(errors))


# TYPES
BUILTIN = re.compile(r"(logic|bit|reg)( signed)?((?:\[-?\d+:-?\d+\])*)")
INTEGER_TYPES = {"byte": 8, "shortint": 16, "int": 32, "longint": 64, "integer": 32, "time": 64}
ALIAS = re.compile(r"(\d+) [\w$.:]+((?:\[-?\d+:-?\d+\])*)")
DIMENSION = re.compile(r"\[(-?\d+):(-?\d+)\]")


def dimensions_width(text):
    width = 1
    for left, right in DIMENSION.findall(text):
        width *= abs(int(left) - int(right)) + 1
    return width


class Types:
    def __init__(self, tree):
        self.targets = {}
        stack = [tree]
        while stack:
            node = stack.pop()
            if isinstance(node, dict):
                if node.get("kind") == "TypeAlias":
                    self.targets[node.get("addr")] = node.get("target")
                elif node.get("kind") == "EnumType":
                    self.targets[node.get("addr")] = node.get("baseType")
                stack.extend(value for value in node.values() if isinstance(value, (dict, list)))
            elif isinstance(node, list):
                stack.extend(node)
        self.cache = {}

    def integral(self, text):
        if not isinstance(text, str) or "$[" in text:
            return None
        if text not in self.cache:
            self.cache[text] = None
            self.cache[text] = self.resolve(text)
        return self.cache[text]

    def resolve(self, text):
        match = BUILTIN.fullmatch(text)
        if match:
            return dimensions_width(match.group(3)), bool(match.group(2))
        words = text.split()
        if words and words[0] in INTEGER_TYPES and len(words) <= 2:
            return INTEGER_TYPES[words[0]], words[-1] != "unsigned"
        match = ALIAS.fullmatch(text)
        if match:
            base = self.integral(self.targets.get(int(match.group(1))))
            if base is None or not match.group(2):
                return base
            return base[0] * dimensions_width(match.group(2)), False
        match = re.match(r"(struct|union) packed( signed)?\{", text)
        if match:
            return self.aggregate(text, match.end(), match.group(1) == "union", bool(match.group(2)))
        return None

    def aggregate(self, text, position, union, signed):
        widths = []
        depth = 0
        field = ""
        for character in text[position:]:
            if depth == 0 and character == "}":
                break
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if depth == 0 and character == ";":
                member = self.integral(field.rsplit(" ", 1)[0])
                if member is None:
                    return None
                widths.append(member[0])
                field = ""
            else:
                field += character
        if not widths:
            return None
        return (max(widths) if union else sum(widths)), signed


# SIGNED CASTS
# The walk follows the index's value down through operators that pass their
# operands' sign on, and stops wherever the value is unsigned. slang's dump
# does not say which conversions were written in the source. An implicit one
# only widens an operand of an operator to that operator's own type, so any
# other conversion is taken as a cast. A cast to exactly that type is taken
# for an implicit one, which cannot change the value.
def type_name(text):
    return re.sub(r"^\d+ ", "", str(text))


def signed_casts(root, types):
    findings = []
    stack = [(root, None)]
    while stack:
        node, parent = stack.pop()
        own = types.integral(node.get("type"))
        if own is None or not own[1]:
            continue
        kind = node.get("kind")

        if kind == "Conversion":
            operand = node["operand"]
            inner = types.integral(operand.get("type"))
            implicit = (parent is not None and parent.get("kind") in OPERATOR_KINDS
                        and node["type"] == parent.get("type") and operand.get("type") != node["type"]
                        and inner is not None and inner[1] and inner[0] <= own[0])
            described = f"{type_name(node['type'])} from {type_name(operand.get('type'))}"
            if implicit:
                stack.append((operand, node))
            elif inner is None or inner[0] > own[0] or (inner[0] == own[0] and not inner[1]):
                findings.append(described)
            elif inner[1] and BUILTIN.fullmatch(node["type"]):
                findings.append(described)
            elif inner[1]:
                stack.append((operand, node))

        elif kind == "BinaryOp" and node["op"] in ARITHMETIC_OPS:
            stack += [(node["left"], node), (node["right"], node)]
        elif kind == "BinaryOp" and node["op"] in LEFT_ONLY_OPS:
            stack.append((node["left"], node))
        elif kind == "UnaryOp" and node["op"] in SIGN_KEEPING_UNARY:
            stack.append((node["operand"], node))
        elif kind == "ConditionalOp":
            stack += [(node["left"], node), (node["right"], node)]
        elif kind == "Call" and node.get("subroutine") == "$signed":
            argument = node["arguments"][0]
            inner = types.integral(argument.get("type"))
            if inner is None or not inner[1]:
                findings.append(f"$signed of {type_name(argument.get('type'))}")
            else:
                stack.append((argument, node))
    return findings


def marked_index(node, parent, key, count):
    if node.get("kind") != "Concatenation" or len(node.get("operands", [])) != 2:
        return None
    literal = node["operands"][0]
    match = re.fullmatch(r"bit\[(\d+):0\]", str(literal.get("type")))
    if literal.get("kind") != "IntegerLiteral" or not match:
        return None
    number = int(match.group(1)) + 1 - MARK_BASE
    if not 0 <= number < count:
        return None
    is_index = (parent is not None and
                ((parent.get("kind") == "ElementSelect" and key == "selector") or
                 (parent.get("kind") == "RangeSelect" and key == "left") or
                 (parent.get("kind") == "RangeSelect" and key == "right" and parent.get("selectionKind") == "Simple")))
    return number, is_index


def check_tree(tree, sites):
    types = Types(tree)
    stack = [(tree, None, None)]
    while stack:
        node, parent, key = stack.pop()
        if isinstance(node, list):
            stack.extend((item, parent, key) for item in node)
            continue
        if not isinstance(node, dict):
            continue
        marked = marked_index(node, parent, key, len(sites))
        if marked:
            number, is_index = marked
            site = sites[number]
            site.seen = True
            if is_index:
                site.findings.update(signed_casts(node["operands"][1], types))
        for child_key, value in node.items():
            if isinstance(value, (dict, list)):
                stack.append((value, node, child_key))


# MAIN
def plural(count, one, many):
    return f"{count} {one if count == 1 else many}"


def main():
    parser = argparse.ArgumentParser(description="Report array and bit-select indices that are signed casts.")
    parser.add_argument("sources", nargs="+", type=Path)
    parser.add_argument("--library", action="append", default=[], type=Path,
                        help="file read as a library, such as the vendor cell black boxes")
    parser.add_argument("--work", type=Path, default=Path("build/casts"))
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    try:
        yosys = shutil.which(args.yosys)
        if not yosys:
            raise CannotCheck(f"{args.yosys} is not on PATH")
        for path in args.sources + args.library:
            if not path.is_file():
                raise CannotCheck(f"{path} does not exist")

        # marked copies
        sites = []
        marked_dir = args.work / "marked"
        shutil.rmtree(marked_dir, ignore_errors=True)
        copies = []
        for number, path in enumerate(args.sources):
            text = path.read_text()
            first = len(sites)
            find_sites(path, text, sites)
            copy = marked_dir / f"{number:03d}" / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(mark(text, sites[first:]))
            copies.append(copy)

        # synthesis view, then simulation view
        passes = 0
        for defines in ([], ["-U", "SYNTHESIS"]):
            if passes and all(site.seen for site in sites):
                break
            tree = elaborate(yosys, args.work, args.sources, copies, args.library, defines)
            try:
                check_tree(tree, sites)
            except (KeyError, IndexError, TypeError, AttributeError) as error:
                raise CannotCheck(f"slang's AST has an unexpected shape ({error!r})")
            passes += 1

        unseen = [site for site in sites if not site.seen]
        if unseen:
            for site in unseen:
                print(f"{site.path}:{site.line}: {site.expression}: not in the elaborated design, "
                      "so the index's type is unknown")
            raise CannotCheck(f"{plural(len(unseen), 'index', 'indices')} with a cast not elaborated")
    except CannotCheck as error:
        print(f"lint-casts: FAILED, cannot check: {error}")
        return 2

    hits = [site for site in sites if site.findings]
    for site in hits:
        print(f"{site.path}:{site.line}: {site.expression}: index is a signed cast "
              f"({', '.join(sorted(site.findings))})")
    if hits:
        count = "1 index is a signed cast" if len(hits) == 1 else f"{len(hits)} indices are signed casts"
        print(f"lint-casts: FAILED, {count}. slang reads a negative index as out of range and Verilator wraps "
              "it into the array, so synthesis and simulation differ. Make the cast's operand unsigned, wrap the "
              "cast in unsigned'(...) or $unsigned, or take the index modulo the array size.")
        return 1
    print(f"lint-casts: {plural(len(args.sources), 'file', 'files')}, "
          f"{plural(len(sites), 'index', 'indices')} with a cast, none signed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
