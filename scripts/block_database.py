# Database reading for the layout scripts

import os

import odb


def say(text):
    print(text, flush=True)


class Unusable(Exception):
    """The database is missing or holds no block."""


def read_block(path):
    if not os.path.isfile(path):
        raise Unusable(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unusable(f"{path} holds no block")
    return chip.getBlock()
