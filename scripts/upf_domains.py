#!/usr/bin/env python3
# ============================================================================
# upf_domains.py                  Power domains and supplies from a UPF
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys
from dataclasses import dataclass, field


class UpfError(Exception):
    pass


@dataclass
class Domain:
    name: str
    elements: list
    power: str = None
    ground: str = None


@dataclass
class Intent:
    path: str
    domains: dict = field(default_factory=dict)
    supply_ports: list = field(default_factory=list)
    supply_nets: list = field(default_factory=list)
    port_domains: list = field(default_factory=list)
    isolation: dict = field(default_factory=dict)
    interface_cells: dict = field(default_factory=dict)
    port_states: dict = field(default_factory=dict)
    power_states: dict = field(default_factory=dict)

    def top_domain(self):
        """The domain that holds the scope itself."""
        return next(domain for domain in self.domains.values() if "." in domain.elements)

    def domain_of_port(self, name):
        """Domain of a port or port bit, the top domain where no attribute names it."""
        base = name.split("[")[0]
        for pattern, domain in self.port_domains:
            if fnmatch.fnmatchcase(base, pattern):
                return self.domains[domain]
        return self.top_domain()

    def domain_of_cell(self, name):
        """Domain of the deepest element that holds a flat cell name, or None
        where only the scope holds it."""
        flat = name.replace("\\", "")
        best = None
        for domain in self.domains.values():
            for element in domain.elements:
                if element == ".":
                    continue
                prefix = element.replace("/", ".") + "."
                if flat.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
                    best = (prefix, domain)
        return best[1] if best else None

    def domain_of_net(self, net):
        return [domain for domain in self.domains.values() if net in (domain.power, domain.ground)]

    def clamp_cells(self):
        return {cell for cells in self.interface_cells.values() for cell in cells}

# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------


def commands(text):
    """(line number, command text) of each command, with continued lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        raise UpfError(f"line {start}: command continues past the end of the file")


def split_words(command):
    """Words of one command. A braced word is a list, and a bracketed one
    a nested command, given as ("[", words)."""
    words = []
    position = 0
    while position < len(command):
        character = command[position]
        if character.isspace():
            position += 1
            continue
        if character in "{[":
            closing = "}" if character == "{" else "]"
            depth = 0
            for end in range(position, len(command)):
                if command[end] == character:
                    depth += 1
                elif command[end] == closing:
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise UpfError(f"unbalanced {character}")
            inner = command[position + 1:end]
            if character == "{":
                words.append(inner.split())
            else:
                words.append(("[", split_words(inner)))
            position = end + 1
            continue
        match = re.compile(r"[^\s{}\[\];\"$\\]+").match(command, position)
        if not match:
            raise UpfError(f"unexpected {character!r}")
        words.append(match.group(0))
        position = match.end()
    return words


def options(words, known, repeated=()):
    """Positional words and options of a command, checked against the
    options it may have."""
    positional = []
    values = {}
    index = 0
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word.startswith("-"):
            if word not in known:
                raise UpfError(f"option {word} not understood")
            if index + 1 >= len(words):
                raise UpfError(f"option {word} without a value")
            if word in repeated:
                values.setdefault(word, []).append(words[index + 1])
            elif word in values:
                raise UpfError(f"option {word} given twice")
            else:
                values[word] = words[index + 1]
            index += 2
            continue
        positional.append(word)
        index += 1
    return positional, values


def single(word, what):
    if not isinstance(word, str):
        raise UpfError(f"{what} must be a single name")
    return word


def as_list(word, what):
    if isinstance(word, str):
        return [word]
    if isinstance(word, list):
        return word
    raise UpfError(f"{what} must be a name or a list")

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------


def port_patterns(word):
    """Port patterns of a -ports value: names, or one find_objects call."""
    if isinstance(word, tuple):
        nested = word[1]
        if not nested or nested[0] != "find_objects":
            raise UpfError("only find_objects may be nested")
        positional, values = options(nested[1:], {"-pattern", "-object_type"})
        if positional != ["."] or values.get("-object_type") != "port" or "-pattern" not in values:
            raise UpfError("find_objects must search the scope . for ports by -pattern")
        return as_list(values["-pattern"], "-pattern")
    return as_list(word, "-ports")


def supply_set(intent, word):
    handle = single(word, "supply set")
    match = re.fullmatch(r"(\w+)\.primary", handle)
    if not match or match.group(1) not in intent.domains:
        raise UpfError(f"supply set {handle} is not the primary set of a domain")
    return match.group(1)


def run(intent, words):
    name, arguments = words[0], words[1:]
    if not isinstance(name, str):
        raise UpfError("a command must start with a name")

    if name == "create_power_domain":
        positional, values = options(arguments, {"-elements"})
        if len(positional) != 1 or "-elements" not in values:
            raise UpfError("create_power_domain needs a name and -elements")
        domain = single(positional[0], "domain name")
        if domain in intent.domains:
            raise UpfError(f"domain {domain} created twice")
        elements = as_list(values["-elements"], "-elements")
        for other in intent.domains.values():
            shared = set(elements) & set(other.elements)
            if shared:
                raise UpfError(f"{sorted(shared)[0]} is in {other.name} and {domain}")
        intent.domains[domain] = Domain(domain, elements)

    elif name == "create_supply_port":
        positional, _ = options(arguments, set())
        if len(positional) != 1:
            raise UpfError("create_supply_port needs one name")
        intent.supply_ports.append(single(positional[0], "supply port"))

    elif name == "create_supply_net":
        positional, _ = options(arguments, set())
        if len(positional) != 1:
            raise UpfError("create_supply_net needs one name")
        intent.supply_nets.append(single(positional[0], "supply net"))

    elif name == "connect_supply_net":
        positional, values = options(arguments, {"-ports"})
        if len(positional) != 1 or "-ports" not in values:
            raise UpfError("connect_supply_net needs a net and -ports")
        net = single(positional[0], "supply net")
        if net not in intent.supply_nets:
            raise UpfError(f"supply net {net} not created")
        for port in as_list(values["-ports"], "-ports"):
            if port not in intent.supply_ports:
                raise UpfError(f"supply port {port} not created")

    elif name == "set_domain_supply_net":
        positional, values = options(arguments, {"-primary_power_net", "-primary_ground_net"})
        if len(positional) != 1 or len(values) != 2:
            raise UpfError("set_domain_supply_net needs a domain and both primary nets")
        domain = intent.domains.get(single(positional[0], "domain"))
        if domain is None:
            raise UpfError(f"domain {positional[0]} not created")
        domain.power = single(values["-primary_power_net"], "power net")
        domain.ground = single(values["-primary_ground_net"], "ground net")
        for net in (domain.power, domain.ground):
            if net not in intent.supply_nets:
                raise UpfError(f"supply net {net} not created")

    elif name == "set_port_attributes":
        positional, values = options(arguments, {"-ports", "-driver_supply", "-receiver_supply"})
        if positional or "-ports" not in values:
            raise UpfError("set_port_attributes needs -ports and nothing else positional")
        supplies = {supply_set(intent, values[key]) for key in ("-driver_supply", "-receiver_supply")
                    if key in values}
        if len(supplies) != 1:
            raise UpfError("driver and receiver supplies must name one domain")
        domain = supplies.pop()
        for pattern in port_patterns(values["-ports"]):
            intent.port_domains.append((pattern, domain))

    elif name == "set_isolation":
        positional, values = options(arguments, {"-domain", "-applies_to", "-clamp_value", "-isolation_signal",
                                                 "-isolation_sense", "-location"})
        if len(positional) != 1:
            raise UpfError("set_isolation needs one strategy name")
        strategy = single(positional[0], "strategy")
        if values.get("-domain") not in intent.domains:
            raise UpfError(f"set_isolation {strategy} names no known domain")
        expected = {"-applies_to": {"inputs", "outputs", "both"}, "-clamp_value": {"0", "1"},
                    "-isolation_sense": {"high", "low"}, "-location": {"self", "parent"}}
        for key, allowed in expected.items():
            if key in values and values[key] not in allowed:
                raise UpfError(f"{key} {values[key]} not understood")
        intent.isolation[strategy] = {key.lstrip("-"): value for key, value in values.items()}

    elif name == "use_interface_cell":
        positional, values = options(arguments, {"-domain", "-strategy", "-lib_cells"})
        if len(positional) != 1 or len(values) != 3:
            raise UpfError("use_interface_cell needs a name, -domain, -strategy and -lib_cells")
        for strategy in as_list(values["-strategy"], "-strategy"):
            if intent.isolation.get(strategy, {}).get("domain") != values["-domain"]:
                raise UpfError(f"no isolation strategy {strategy} on {values['-domain']}")
        intent.interface_cells[single(positional[0], "name")] = as_list(values["-lib_cells"], "-lib_cells")

    elif name == "add_port_state":
        positional, values = options(arguments, {"-state"}, repeated={"-state"})
        if len(positional) != 1 or "-state" not in values:
            raise UpfError("add_port_state needs a port and -state")
        port = single(positional[0], "supply port")
        if port not in intent.supply_ports:
            raise UpfError(f"supply port {port} not created")
        states = {}
        for state in values["-state"]:
            if not isinstance(state, list) or len(state) != 2:
                raise UpfError("a port state is {NAME VOLTAGE} or {NAME off}")
            if state[1] != "off" and not re.fullmatch(r"\d+(\.\d+)?", state[1]):
                raise UpfError(f"port state value {state[1]} not understood")
            states[state[0]] = state[1]
        intent.port_states[port] = states

    elif name == "create_pst":
        positional, values = options(arguments, {"-supplies"})
        if len(positional) != 1 or "-supplies" not in values:
            raise UpfError("create_pst needs a name and -supplies")
        supplies = as_list(values["-supplies"], "-supplies")
        for port in supplies:
            if port not in intent.port_states:
                raise UpfError(f"supply {port} has no port states")
        intent.power_states[single(positional[0], "table")] = {"supplies": supplies, "states": {}}

    elif name == "add_pst_state":
        positional, values = options(arguments, {"-pst", "-state"})
        if len(positional) != 1 or len(values) != 2:
            raise UpfError("add_pst_state needs a name, -pst and -state")
        table = intent.power_states.get(values["-pst"])
        if table is None:
            raise UpfError(f"power state table {values['-pst']} not created")
        states = as_list(values["-state"], "-state")
        if len(states) != len(table["supplies"]):
            raise UpfError("a power state names one state for each supply")
        for port, state in zip(table["supplies"], states):
            if state not in intent.port_states[port]:
                raise UpfError(f"{port} has no state {state}")
        table["states"][single(positional[0], "state name")] = dict(zip(table["supplies"], states))

    else:
        raise UpfError(f"command {name} not understood")


def read(path):
    """Intent of a UPF file. Any line outside the commands above raises
    UpfError, and so does a domain left without its supplies."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise UpfError(f"{path} missing")
    intent = Intent(str(path))
    for number, command in commands(path.read_text()):
        try:
            run(intent, split_words(command))
        except UpfError as error:
            raise UpfError(f"{path}:{number}: {error}") from None
    if not intent.domains:
        raise UpfError(f"{path}: no power domain")
    tops = [domain.name for domain in intent.domains.values() if "." in domain.elements]
    if len(tops) != 1:
        raise UpfError(f"{path}: {len(tops)} domains hold the scope, not one")
    for domain in intent.domains.values():
        if domain.power is None:
            raise UpfError(f"{path}: domain {domain.name} has no supply nets")
    return intent


def main():
    parser = argparse.ArgumentParser(description="Print the power domains of a UPF file.")
    parser.add_argument("upf")
    args = parser.parse_args()
    try:
        intent = read(args.upf)
    except UpfError as error:
        print(f"upf: {error}")
        return 2
    for domain in intent.domains.values():
        ports = [pattern for pattern, name in intent.port_domains if name == domain.name]
        print(f"{domain.name}: power {domain.power}, ground {domain.ground}, "
              f"elements {' '.join(domain.elements)}, ports {' '.join(ports) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
