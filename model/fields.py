LINE_BITS = 46
LINE_MASK = (1 << LINE_BITS) - 1
LEVELS = 4
BANK_GROUP_LSB = 0
BANK_LSB = 3
BANK_GROUPS = 8
BANK_BITS = 32
CHECK_PORTS = 4
TAGS_PER_PORT = 64


def page_of(line):
    return (line >> 6) & ((1 << 40) - 1)


def node_address(level, page, bases):
    if level == 0:
        return (bases[0] + page) & LINE_MASK
    return (bases[level] + (page >> (3 * level))) & LINE_MASK


def slot_of(level, page):
    return (page >> (3 * level)) & 7


def bank_group_of(node):
    return (node >> BANK_GROUP_LSB) & 7


def bank_of(node):
    return (node >> BANK_LSB) & 3


def reservation_bit(node):
    return bank_group_of(node) * 4 + bank_of(node)


def job_word(level, page, bases):
    node = node_address(level, page, bases)
    word = node
    word |= level << 46
    word |= slot_of(level, page) << 48
    word |= bank_group_of(node) << 51
    word |= bank_of(node) << 54
    return word


def demand_jobs(line, bases):
    page = page_of(line)
    return [job_word(level, page, bases) for level in range(LEVELS)]


def job_fields(word):
    return {
        "node": word & LINE_MASK,
        "level": (word >> 46) & 3,
        "slot": (word >> 48) & 7,
        "bank_group": (word >> 51) & 7,
        "bank": (word >> 54) & 3,
    }


def check_word(job, port, index, timestamp):
    return job | (port << 62) | ((index & 63) << 56) | ((timestamp & 0xFFFFFFFF) << 64)


def result_word(tag, status):
    return (tag & 0xFF) | ((status & 0xFF) << 8)


def prefetch_word(line, confidence, sequence):
    return (line & LINE_MASK) | ((confidence & 3) << 46) | ((sequence & 0xFF) << 48)


def ring_frame(data, address, hops, kind, sequence):
    return (data & 0xFFFFFFFF) | ((address & 0xFF) << 32) | ((hops & 0xF) << 40) \
        | ((kind & 3) << 44) | ((sequence & 3) << 46)
