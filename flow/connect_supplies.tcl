# buffers added during placement have open supply pins until the stored rules are applied again.
global_connect
