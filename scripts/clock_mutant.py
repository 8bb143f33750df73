import argparse
import re
import sys

REGISTER_MASTER = re.compile(r"sg13g2_s?df\w+")
CONNECTION = re.compile(r"\( (\S+) CLK \) ?")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one register's clock pin taken off its net.")
    parser.add_argument("good", help="routed DEF")
    parser.add_argument("bad", help="copy to write")
    arguments = parser.parse_args()

    registers = set()
    section = None
    taken = None
    with open(arguments.good) as source, open(arguments.bad, "w") as copy:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-":
                if REGISTER_MASTER.fullmatch(words[2]):
                    registers.add(words[1])
            elif section == "NETS" and taken is None:
                if words and words[0] == "-":
                    net = words[1]
                for match in CONNECTION.finditer(line):
                    if match.group(1) in registers:
                        taken = (match.group(1), net)
                        line = line[:match.start()] + line[match.end():]
                        break
            copy.write(line)

    if taken is None:
        sys.exit(f"no register clock pin found on a net in {arguments.good}")
    instance, net = taken
    # The timer prints names without the DEF's escapes.
    print(f"{instance.replace(chr(92), '')}/CLK taken off net {net}")


if __name__ == "__main__":
    main()
