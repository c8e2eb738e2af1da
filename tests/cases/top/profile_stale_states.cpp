struct StateSpec {
    const char* label;
    const char* scope;
    const char* name;
    const char* values;
};

const StateSpec STATES[] = {
    {"command.open", "ports[0].command", "open_state",
     "IDLE,WAIT,READ,LOOK,FAIL_RECORD,FAIL_EVENT,ALLOC,ROLLBACK,LIST,CTX_OPEN,CTX_WRITE,RECORD,ARM,START,DONE"},
    {"command.close", "ports[0].command", "close_state",
     "IDLE,ENTRY,POST,READ,WAIT,HOLD,CLEAR,RELEASE,CTX_CLOSE,DROP,TRACKER,INDEX,DONE"},
    {"context.chunk_reader", "contexts.core.reader[0].chunk_read", "state",
     "IDLE,ENTRY,ENTRY_WAIT,DESCRIPTORS,BAD_CHUNK,DRAIN"},
};
