import argparse
import glob
import os
import re
import sys

KEYWORDS = {"assign", "logic", "wire", "reg", "bit", "input", "output", "inout", "localparam", "parameter",
            "typedef", "return", "genvar", "int", "integer"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def profile_states(path):
    """The STATES table of the profile: (label, scope, net, names) per entry."""
    text = strip_comments(open(path).read())
    table = re.search(r"StateSpec\s+STATES\s*\[\s*\]\s*=\s*\{(.*?)\n\};", text, re.S)
    if not table:
        raise ValueError("%s: no STATES table" % path)
    entries = []
    for body in re.findall(r"\{([^{}]*)\}", table.group(1)):
        # adjacent literals are one string, as in C
        strings = re.findall(r'"((?:[^"\\]|\\.)*)"', re.sub(r'"\s+"', "", body))
        if len(strings) != 4:
            raise ValueError("%s: a STATES entry without four strings: %s" % (path, " ".join(body.split())))
        label, scope, net, names = strings
        entries.append((label, scope, net, names.split(",")))
    if not entries:
        raise ValueError("%s: the STATES table is empty" % path)
    return entries


class Design:
    def __init__(self, root):
        self.modules = {}
        self.texts = {}
        for path in sorted(glob.glob(os.path.join(root, "**", "*.sv"), recursive=True)):
            text = strip_comments(open(path).read())
            self.texts[path] = text
            for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
                self.modules[name] = path

    def child(self, module, name):
        """The module of instance name inside module; the same module for a generate block."""
        text = self.texts[self.modules[module]]
        for found in re.finditer(r"\b" + re.escape(name) + r"\s*\(", text):
            if self.instance_type(text, found.start()) in self.modules:
                return self.instance_type(text, found.start())
        if re.search(r"\bbegin\s*:\s*" + re.escape(name) + r"\b", text):
            return module
        raise LookupError("no instance or generate block %s in %s" % (name, module))

    @staticmethod
    def instance_type(text, position):
        """The word before an instance name, past a parameter list in parentheses."""
        position = len(text[:position].rstrip())
        if text[position - 1:position] == ")":
            depth = 0
            while position > 0:
                position -= 1
                depth += {")": 1, "(": -1}.get(text[position], 0)
                if depth == 0:
                    break
            position = len(text[:position].rstrip())
            if text[position - 1:position] != "#":
                return None
            position = len(text[:position - 1].rstrip())
        word = re.search(r"(\w+)$", text[:position])
        return word.group(1) if word else None

    def resolve(self, top, scope):
        module = top
        for part in filter(None, scope.split(".")):
            module = self.child(module, re.sub(r"\[\d+\]$", "", part))
        return module

    def enum_of(self, module, net):
        """Member names of the net's enumeration, in value order."""
        path = self.modules[module]
        text = self.texts[path]
        for statement in text.split(";"):
            statement = re.sub(r"\(\*.*?\*\)", " ", statement, flags=re.S).strip()
            inline = re.match(r"enum\b[^{]*\{([^}]*)\}\s*([\w\s,]+)$", statement, re.S)
            if inline and net in re.split(r"\s*,\s*", inline.group(2).strip()):
                return members(inline.group(1)), path
            declared = re.match(r"(\w+)\s+(\w+(?:\s*,\s*\w+)*)$", statement, re.S)
            if declared and declared.group(1) not in KEYWORDS and net in re.split(r"\s*,\s*", declared.group(2)):
                return self.typedef(declared.group(1), path), path
        raise LookupError("no declaration of %s in %s (%s)" % (net, module, path))

    def typedef(self, name, first):
        for path in [first] + [p for p in self.texts if p != first]:
            found = re.search(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*" + re.escape(name) + r"\s*;", self.texts[path], re.S)
            if found:
                return members(found.group(1))
        raise LookupError("%s is not an enumeration of the RTL" % name)


def literal(text):
    text = text.replace("_", "").strip()
    sized = re.match(r"\d*'[sS]?([dDhHbBoO])([0-9a-fA-F]+)$", text)
    if sized:
        return int(sized.group(2), {"d": 10, "h": 16, "b": 2, "o": 8}[sized.group(1).lower()])
    return int(text, 0)


def members(body):
    """Names by value; a value that no member takes is None."""
    values = {}
    value = 0
    for item in filter(None, (x.strip() for x in body.split(","))):
        name, _, assigned = item.partition("=")
        if assigned:
            value = literal(assigned)
        values[value] = name.strip()
        value += 1
    return [values.get(v) for v in range(max(values) + 1)]


def without_prefix(names):
    prefix = re.match(r"[A-Z]{1,2}_", names[0] or "")
    if prefix and all(n and n.startswith(prefix.group(0)) for n in names):
        return [n[len(prefix.group(0)):] for n in names]
    return names


def main():
    parser = argparse.ArgumentParser(description="Check the profile's state names against the RTL enumerations")
    parser.add_argument("profile", nargs="?", default="tb/profile.cpp")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="adapter_top")
    args = parser.parse_args()
    try:
        entries = profile_states(args.profile)
        design = Design(args.rtl)
        if args.top not in design.modules:
            raise LookupError("no module %s under %s" % (args.top, args.rtl))
    except (OSError, ValueError, LookupError) as error:
        print("FAIL: %s" % error)
        return 1

    failures = 0
    for label, scope, net, names in entries:
        try:
            module = design.resolve(args.top, scope)
            enum, path = design.enum_of(module, net)
        except LookupError as error:
            print("FAIL %s: %s" % (label, error))
            failures += 1
            continue
        rtl = without_prefix(enum)
        if rtl == names:
            print("ok   %s: %d states, %s.%s in %s" % (label, len(names), module, net, path))
            continue
        failures += 1
        print("FAIL %s: %s.%s in %s differs" % (label, module, net, path))
        print("     RTL     %s" % ",".join(n or "(no member)" for n in rtl))
        print("     profile %s" % ",".join(names))
    print("%d of %d state lists match the RTL" % (len(entries) - failures, len(entries)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
