struct StateSpec {
    const char* label;
    const char* scope;
    const char* name;
    const char* values;
};

const StateSpec STATES[] = {
    {"command.send", "ports[0].command", "send_state", "IDLE,WAIT,WORD0,WORD1,WORD2"},
    {"command.open", "ports[0].command", "open_phase", "IDLE,LOOK"},
};
