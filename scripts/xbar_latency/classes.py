"""Register classes of the crossbar partition, by name, for the clock latency notes."""
import re


def reg_class(name):
    reg = name.rsplit('/', 1)[0].replace('\\', '')
    if reg.startswith('u_mmt.u_parking.u_macro'):
        return 'parking SRAM'
    rules = [
        (r'^g_port\[\d+\]\.u_port\.g_entry\[\d+\]\.data_q', 'port queue entries'),
        (r'^result_(valid_)?q', 'result_q (E7)'),
        (r'^g_response\[\d+\]\.u_response\.rsp_(valid_)?q', 'response registers (E8)'),
        (r'^g_lookup\[\d+\]\.u_lookup\.', 'lookup registers (E2)'),
        (r'^u_mmt\.u_table\.g_entry\[\d+\]\.stored_key', 'table keys'),
        (r'^g_response\[\d+\]\.u_response\.g_buffer', 'response buffers'),
        (r'^u_fill\.(g_out\[\d+\]\.data_q|in_data_q)', 'fill registers'),
        (r'^u_mmt\.u_queue\.g_column', 'miss-queue slots'),
        (r'^(walk_q|u_replay\.held_lookup_q)', 'other gated (walk_q, replay lookup)'),
    ]
    for pattern, label in rules:
        if re.match(pattern, reg):
            return label
    return 'free-running (other)'


CLASS_ORDER = ['free-running (other)', 'result_q (E7)', 'lookup registers (E2)', 'response registers (E8)',
               'port queue entries', 'table keys', 'response buffers', 'fill registers', 'miss-queue slots',
               'other gated (walk_q, replay lookup)', 'parking SRAM']
