"""Test-case files: a count line, then one hex entry per line."""

TABLE_DIGITS = 16
BEAT_DIGITS = 33


def write(path, entries, digits):
    with open(path, "w") as stream:
        stream.write("%0*x\n" % (digits, len(entries)))
        for entry in entries:
            stream.write("%0*x\n" % (digits, entry))


def read(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError("%s: count %d, %d entries" % (path, count, len(entries)))
    return entries


def table_entry(address, data):
    return (address << 32) | data


def split_table_entry(entry):
    return entry >> 32, entry & 0xFFFFFFFF


def beat_entry(first, data):
    return (first << 128) | data


def split_beat_entry(entry):
    return entry >> 128, entry & ((1 << 128) - 1)
