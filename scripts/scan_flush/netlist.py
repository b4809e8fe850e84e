import re

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return token_pattern.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule":
            if statement:
                raise NetlistError("statement without ';' before endmodule: " + " ".join(statement[:8]))
            yield ["endmodule"]
        else:
            statement.append(word)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:8]))


def parse_range(words, position):
    if position < len(words) and words[position] == "[":
        if words[position + 2] != ":" or words[position + 4] != "]":
            raise NetlistError("unparsed range: " + " ".join(words[position:position + 5]))
        return int(words[position + 1]), int(words[position + 3]), position + 5
    return None, None, position


class Reader:
    def __init__(self, module):
        self.module = module

    def bits(self, words):
        # one net reference or a concatenation, most significant bit first
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise NetlistError("unclosed concatenation: " + " ".join(words[:8]))
            parts = []
            depth = 0
            current = []
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        if "'" in words[0] and len(words) == 1:
            width, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]
        name = words[0]
        if len(words) == 1:
            if name in self.module.widths:
                high, low = self.module.widths[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return ["%s[%s]" % (name, words[2])]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        raise NetlistError("unparsed net reference: " + " ".join(words))


def read(path):
    with open(path) as source:
        words = tokens(source.read())
    modules = {}
    module = None
    reader = None
    for statement in statements(words):
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            reader = Reader(module)
            modules[module.name] = module
            module.ports = [word for word in statement[2:] if word not in "(),"]
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise NetlistError("statement outside a module: " + " ".join(statement[:8]))
        elif keyword in ("input", "output", "inout", "wire"):
            high, low, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if keyword != "wire":
                    module.directions[name] = keyword
                if high is not None:
                    module.widths[name] = (high, low)
        elif keyword == "assign":
            if "=" not in statement:
                raise NetlistError("unparsed assign: " + " ".join(statement[:8]))
            split = statement.index("=")
            left = reader.bits(statement[1:split])
            right = reader.bits(statement[split + 1:])
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: " + " ".join(statement[:8]))
            module.aliases.extend(zip(left, right))
        else:
            module.instances.append(parse_instance(reader, statement))
    if module is not None:
        raise NetlistError("module %s has no endmodule" % module.name)
    return modules


def parse_instance(reader, statement):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    cell, name = statement[0], statement[1]
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError("instance %s: unparsed connection near %s" % (name, " ".join(body[position:position + 4])))
        pin = body[position + 1]
        depth = 1
        end = position + 3
        while depth:
            if end >= len(body):
                raise NetlistError("instance %s: unclosed pin %s" % (name, pin))
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        pins[pin] = reader.bits(body[position + 3:end - 1])
        position = end
    return cell, name, pins
