#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ENVIRONMENT = ("PDK_ROOT", "FLOW_HOME")


class ConfigError(Exception):
    pass


def merge(into, table, path):
    for key, value in table.items():
        if key == "include":
            continue
        if key not in into:
            into[key] = value
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, path)
        else:
            raise ConfigError("%s sets %s again" % (path, key))


# Included files add up in the order given, as signoff reads them.
def read(path, seen=()):
    if path in seen:
        raise ConfigError("%s includes itself" % path)
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError("cannot read %s: %s" % (path, error))
    config = {}
    includes = table.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        merge(config, read(include, seen + (path,)), include)
    merge(config, table, path)
    return config


def expand(text, variables):
    def value(match):
        name = match.group(1)
        if name in variables:
            return variables[name]
        if name in ENVIRONMENT and name in os.environ:
            return os.environ[name]
        raise ConfigError("no value for $%s in %s" % (name, text))
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", value, text)


def lookup(config, key, variables):
    if key == "modes":
        return ["%s=%s" % (mode["name"], ",".join(expand(sdc, variables) for sdc in mode["sdc"]))
                for mode in config.get("mode", [])]
    # A corner may be given in two files, its role in one and its views in
    # the other.
    if key == "corners":
        names = []
        for corner in config.get("corner", []):
            if corner["name"] not in names:
                names.append(corner["name"])
        return names
    value = config
    for part in key.split("."):
        if not isinstance(value, dict) or part not in value:
            raise ConfigError("no %s in the configuration" % key)
        value = value[part]
    if isinstance(value, list):
        return [expand(item, variables) for item in value]
    return [expand(value, variables)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("keys", nargs="+", help="files.gds, frozen.start, modes, corners and the like")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    try:
        config = read(args.config)
        variables = dict(config.get("vars", {}))
        for define in args.defines:
            name, equals, value = define.partition("=")
            if not equals or name not in variables:
                raise ConfigError("-D %s names no entry of [vars]" % define)
            variables[name] = value
        values = []
        for key in args.keys:
            found = lookup(config, key, variables)
            if not found:
                raise ConfigError("%s is empty" % key)
            values.extend(found)
    except (ConfigError, KeyError, TypeError) as error:
        print("signoff_paths: %s" % error, file=sys.stderr)
        sys.exit(2)
    print(" ".join(values))


if __name__ == "__main__":
    main()
